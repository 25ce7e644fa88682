# ------------------------------------------------------------------
# hold_cells.mk    hold-buffer cells by kind of path
# ------------------------------------------------------------------

HOLD_NETLIST ?= $(FLOW_BUILD)/9_final.netlist.v
HOLD_BUILD   := $(BUILD)/checks/hold_cells
HOLD_PYTHON  ?= python3
HOLD_CASE    := tests/cases/hold_cells_port_chain.v

# Both ECO rounds write eco_final.netlist.v, so the log name keeps the
# netlist's folder.
HOLD_NAME = $(notdir $(patsubst %/,%,$(dir $(HOLD_NETLIST))))_$(basename $(notdir $(HOLD_NETLIST)))
HOLD_LOG  = $(HOLD_BUILD)/$(HOLD_NAME).log

# $(call hold_cells_run,NETLIST,LOG[,MAX ON PORTS])
hold_cells_run = $(HOLD_PYTHON) checks/hold_cells.py $(1) $(if $(3),--max-on-ports $(3)) > $(2) 2>&1

# ==================================================================
# Census
# ==================================================================

# The netlist is read as it stands and never rebuilt from here.
hold-cells: checks/hold_cells.py
	@mkdir -p $(HOLD_BUILD)
	@echo "hold cells: $(HOLD_NETLIST)"
	@$(call hold_cells_run,$(HOLD_NETLIST),$(HOLD_LOG),$(HOLD_MAX_ON_PORTS)); \
	  status=$$?; cat $(HOLD_LOG); \
	  if [ $$status -ne 0 ] || ! grep -qE '^HOLD CELLS (PASS|REPORT)' $(HOLD_LOG); then \
	    echo "hold cell check failed, exit $$status: $(HOLD_LOG)"; exit 1; fi

# ==================================================================
# Bad case
# ==================================================================

# Two HB cells between wr_valid and its register must fail a limit of
# one and pass a limit of two. The HB cells on the scan hop and before
# the SRAM must not count, and a netlist without module tbe must stop
# with exit code 2.
HOLD_BAD := $(HOLD_BUILD)/bad

hold-cells-bad: checks/hold_cells.py $(HOLD_CASE)
	@mkdir -p $(HOLD_BAD)
	@$(call hold_cells_run,$(HOLD_CASE),$(HOLD_BAD)/limit_1.log,1); status=$$?; \
	  if [ $$status -ne 1 ]; then cat $(HOLD_BAD)/limit_1.log; \
	    echo "hold cell check gave exit $$status on two HB cells with a limit of one"; exit 1; fi
	@grep -E '^input port( +[0-9]+){4} +2$$' $(HOLD_BAD)/limit_1.log
	@grep -E '^scan hop( +[0-9]+){4} +1$$' $(HOLD_BAD)/limit_1.log
	@grep -E '^SRAM input( +[0-9]+){4} +1$$' $(HOLD_BAD)/limit_1.log
	@grep '^HOLD CELLS FAIL: 2 of 4 HB cells on input-port paths' $(HOLD_BAD)/limit_1.log
	@$(call hold_cells_run,$(HOLD_CASE),$(HOLD_BAD)/limit_2.log,2) || { cat $(HOLD_BAD)/limit_2.log; exit 1; }
	@grep '^HOLD CELLS PASS: 2 of 4 HB cells on input-port paths' $(HOLD_BAD)/limit_2.log
	sed 's/^module tbe /module tbe_case /' $(HOLD_CASE) > $(HOLD_BAD)/no_top.v
	@$(call hold_cells_run,$(HOLD_BAD)/no_top.v,$(HOLD_BAD)/no_top.log,2); status=$$?; \
	  if [ $$status -ne 2 ] || grep -q '^HOLD CELLS PASS' $(HOLD_BAD)/no_top.log; then \
	    cat $(HOLD_BAD)/no_top.log; echo "hold cell check gave exit $$status without module tbe"; exit 1; fi
	@grep '^HOLD CELLS ERROR: .* holds no module tbe' $(HOLD_BAD)/no_top.log

.PHONY: hold-cells hold-cells-bad
