# ------------------------------------------------------------------
# spare_check.mk    spare-cell groups in every tile with logic
# ------------------------------------------------------------------

SPARE_DEF    ?= $(BUILD)/eco3/tbe_eco.def
SPARE_BUILD  := $(BUILD)/checks/spare
SPARE_PYTHON ?= python3
SPARE_LEFS   ?= $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# $(call spare_check_run,DEF,LOG)
spare_check_run = timeout $(CHECK_TIMEOUT) $(SPARE_PYTHON) checks/spare_check.py $(1) \
  $(addprefix --lef ,$(SPARE_LEFS)) > $(2) 2>&1

# ==================================================================
# Check
# ==================================================================

# The DEF is read as it stands and never rebuilt from here, so it is
# not a prerequisite. A missing DEF stops the check with exit code 2.
spare-check: checks/spare_check.py
	@mkdir -p $(SPARE_BUILD)
	@echo "spare groups: $(SPARE_DEF)"
	@$(call spare_check_run,$(SPARE_DEF),$(SPARE_BUILD)/spare_check.log); \
	  status=$$?; grep -E '^(NOTE|FAIL|SPARE) ' $(SPARE_BUILD)/spare_check.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^SPARE PASS' $(SPARE_BUILD)/spare_check.log; then \
	    echo "spare check failed, exit $$status: $(SPARE_BUILD)/spare_check.log"; exit 1; fi

# ==================================================================
# Bad cases
# ==================================================================

# The small case must pass. With the group of tile 2,1 deleted, with one
# spare input left open, and with a spare flop on the ring clock it must
# fail on that tile, and without a DEF it must stop with exit code 2.
SPARE_BAD  := $(SPARE_BUILD)/bad
SPARE_CASE := $(SPARE_BAD)/spare_case.def

SPARE_FAIL_group_removed   := FAIL  tile 2,1: no spare group, 3 logic cells
SPARE_FAIL_input_open      := FAIL  tile 1,1: spare_1_1_nand0 pin B is open, not on the tie net
SPARE_FAIL_flop_ring_clock := FAIL  tile 1,1: spare_1_1_flop pin CLK is on net clknet_0_clk_ring of clk_ring, not of clk_pipe

# $(call spare_must_fail,NAME)
define spare_must_fail
	sed -f tests/cases/spare_$(1).sed $(SPARE_CASE) > $(SPARE_BAD)/$(1).def
	@$(call spare_check_run,$(SPARE_BAD)/$(1).def,$(SPARE_BAD)/$(1).log); status=$$?; \
	  if [ $$status -ne 1 ]; then cat $(SPARE_BAD)/$(1).log; \
	    echo "spare check gave exit $$status on the bad case $(1)"; exit 1; fi
	@grep -Fx '$(SPARE_FAIL_$(1))' $(SPARE_BAD)/$(1).log
	@grep '^SPARE FAIL: ' $(SPARE_BAD)/$(1).log
endef

spare-check-bad: checks/spare_check.py tests/cases/spare_case.py
	@mkdir -p $(SPARE_BAD)
	$(SPARE_PYTHON) tests/cases/spare_case.py $(SPARE_CASE)
	@$(call spare_check_run,$(SPARE_CASE),$(SPARE_BAD)/spare_case.log) || \
	  { cat $(SPARE_BAD)/spare_case.log; echo "spare check failed the good case"; exit 1; }
	@grep '^SPARE PASS: 4 groups in 4 tiles that hold logic' $(SPARE_BAD)/spare_case.log
	$(call spare_must_fail,group_removed)
	$(call spare_must_fail,input_open)
	$(call spare_must_fail,flop_ring_clock)
	@$(call spare_check_run,$(SPARE_BAD)/absent.def,$(SPARE_BAD)/absent.log); status=$$?; \
	  if [ $$status -ne 2 ]; then cat $(SPARE_BAD)/absent.log; \
	    echo "spare check gave exit $$status without a DEF"; exit 1; fi
	@grep '^SPARE ERROR: cannot read $(SPARE_BAD)/absent.def' $(SPARE_BAD)/absent.log

.PHONY: spare-check spare-check-bad
