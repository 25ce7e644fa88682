# ------------------------------------------------------------------
# doc.mk    generated tables of the documents
# ------------------------------------------------------------------

SPARE_CLOCK_DEF    ?= $(BUILD)/eco3/tbe_eco.def
SPARE_CLOCK_RTL    ?= rtl
SPARE_CLOCK_DOC    := doc/spare_clocks.rst
SPARE_CLOCK_BUILD  := $(BUILD)/doc
SPARE_CLOCK_PYTHON ?= python3
SPARE_CLOCK_LEFS   ?= $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                      $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# $(call spare_clocks_run,DEF,OUTPUT,CLOCK)
spare_clocks_run = $(SPARE_CLOCK_PYTHON) eco/revb/spare_clocks.py $(1) $(addprefix --lef ,$(SPARE_CLOCK_LEFS)) \
  --rtl $(SPARE_CLOCK_RTL) --clock $(3) --output $(2)

# ==================================================================
# Spare clock table
# ==================================================================

# The table describes release 1.3's final layout and is committed with the
# specification. The DEF is read as it stands and never rebuilt from here,
# so it is not a prerequisite, and a missing DEF stops the generator.
spare-clock-table: eco/revb/spare_clocks.py
	@mkdir -p $(SPARE_CLOCK_BUILD)
	$(call spare_clocks_run,$(SPARE_CLOCK_DEF),$(SPARE_CLOCK_BUILD)/spare_clocks.rst,clk_pipe)
	cp $(SPARE_CLOCK_BUILD)/spare_clocks.rst $(SPARE_CLOCK_DOC)

# $(call spare_clocks_compare,COPY)
spare_clocks_compare = if ! cmp -s $(SPARE_CLOCK_BUILD)/spare_clocks.rst $(1); then \
  diff $(1) $(SPARE_CLOCK_BUILD)/spare_clocks.rst | head -n 20; \
  echo "spare clock table: $(1) differs from the layout, run make spare-clock-table"; exit 1; fi

spare-clock-table-check: eco/revb/spare_clocks.py
	@mkdir -p $(SPARE_CLOCK_BUILD)
	$(call spare_clocks_run,$(SPARE_CLOCK_DEF),$(SPARE_CLOCK_BUILD)/spare_clocks.rst,clk_pipe)
	@$(call spare_clocks_compare,$(SPARE_CLOCK_DOC))
	@echo "spare clock table: $(SPARE_CLOCK_DOC) matches $(SPARE_CLOCK_DEF)"

# ==================================================================
# Bad cases
# ==================================================================

# A copy with one flip-flop moved to a free-running leaf must differ.
# Traced against the ring clock, every free-running leaf reaches the wrong
# port and the generator must stop, and it must stop without a DEF.
spare-clock-table-bad: spare-clock-table-check
	sed '/^``spare_5_5_flop``/s/``u_status.u_records.u_gate``  /free-running clk_pipe        /' \
	  $(SPARE_CLOCK_DOC) > $(SPARE_CLOCK_BUILD)/stale.rst
	@if ( $(call spare_clocks_compare,$(SPARE_CLOCK_BUILD)/stale.rst) ) > $(SPARE_CLOCK_BUILD)/stale.log 2>&1; then \
	  echo "spare clock table check passed a stale copy"; exit 1; fi
	@grep '^> ``spare_5_5_flop``' $(SPARE_CLOCK_BUILD)/stale.log
	@$(call spare_clocks_run,$(SPARE_CLOCK_DEF),$(SPARE_CLOCK_BUILD)/wrong_clock.rst,clk_ring) \
	  > $(SPARE_CLOCK_BUILD)/wrong_clock.log 2>&1; status=$$?; \
	  if [ $$status -ne 2 ]; then cat $(SPARE_CLOCK_BUILD)/wrong_clock.log; \
	    echo "spare clock table gave exit $$status on the ring clock"; exit 1; fi
	@grep -E '^SPARE CLOCKS ERROR: spare_[0-9_]+flop: net .* reaches port clk_pipe, not clk_ring$$' \
	  $(SPARE_CLOCK_BUILD)/wrong_clock.log
	@$(call spare_clocks_run,$(SPARE_CLOCK_BUILD)/absent.def,$(SPARE_CLOCK_BUILD)/absent.rst,clk_pipe) \
	  > $(SPARE_CLOCK_BUILD)/absent.log 2>&1; status=$$?; \
	  if [ $$status -ne 2 ]; then cat $(SPARE_CLOCK_BUILD)/absent.log; \
	    echo "spare clock table gave exit $$status without a DEF"; exit 1; fi
	@grep '^SPARE CLOCKS ERROR: cannot read $(SPARE_CLOCK_BUILD)/absent.def' $(SPARE_CLOCK_BUILD)/absent.log

.PHONY: spare-clock-table spare-clock-table-check spare-clock-table-bad
