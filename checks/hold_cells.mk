# ------------------------------------------------------------------
# hold_cells.mk    hold-buffer cells by kind of path
# ------------------------------------------------------------------

HOLD_NETLIST ?= $(FLOW_BUILD)/9_final.netlist.v
HOLD_BUILD   := $(BUILD)/checks/hold_cells
HOLD_PYTHON  ?= python3
HOLD_CASE    := tests/cases/hold_cells_port_chain.v
HOLD_OUTSIDE := tests/cases/hold_cells_outside_repair.v

# Both ECO rounds write eco_final.netlist.v, so the log name keeps the
# netlist's folder.
HOLD_NAME = $(notdir $(patsubst %/,%,$(dir $(HOLD_NETLIST))))_$(basename $(notdir $(HOLD_NETLIST)))
HOLD_LOG  = $(HOLD_BUILD)/$(HOLD_NAME).log

# $(call hold_cells_run,NETLIST,LOG[,MAX ON PORTS[,MAX OUTSIDE REPAIR]])
hold_cells_run = $(HOLD_PYTHON) checks/hold_cells.py $(1) $(if $(3),--max-on-ports $(3)) \
  $(if $(4),--max-outside-repair $(4)) > $(2) 2>&1

# ==================================================================
# Census
# ==================================================================

# The netlist is read as it stands and never rebuilt from here.
hold-cells: checks/hold_cells.py
	@mkdir -p $(HOLD_BUILD)
	@echo "hold cells: $(HOLD_NETLIST)"
	@$(call hold_cells_run,$(HOLD_NETLIST),$(HOLD_LOG),$(HOLD_MAX_ON_PORTS),$(HOLD_MAX_OUTSIDE_REPAIR)); \
	  status=$$?; cat $(HOLD_LOG); \
	  if [ $$status -ne 0 ] || ! grep -qE '^HOLD CELLS (PASS|REPORT)' $(HOLD_LOG); then \
	    echo "hold cell check failed, exit $$status: $(HOLD_LOG)"; exit 1; fi

# ==================================================================
# Bad cases
# ==================================================================

# Two HB cells between wr_valid and its register must fail a limit of
# one and pass a limit of two. The HB cells on the scan hop and before
# the SRAM must not count, and a netlist without module tbe must stop
# with exit code 2.
HOLD_BAD := $(HOLD_BUILD)/bad

hold-cells-bad: checks/hold_cells.py $(HOLD_CASE) hold-cells-outside-bad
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

# One HB port buffer must fail a limit of none outside hold repair, with
# the port limit passing beside it, and pass once it is a BUF cell. The
# open output of a spare buffer is read, and that of an HB cell stops
# the check.
hold-cells-outside-bad: checks/hold_cells.py $(HOLD_OUTSIDE)
	@mkdir -p $(HOLD_BAD)
	@$(call hold_cells_run,$(HOLD_OUTSIDE),$(HOLD_BAD)/outside_hb.log,2,0); status=$$?; \
	  if [ $$status -ne 1 ]; then cat $(HOLD_BAD)/outside_hb.log; \
	    echo "hold cell check gave exit $$status on an HB port buffer with a limit of none"; exit 1; fi
	@grep '^outside      1 HB cells not named by hold repair' $(HOLD_BAD)/outside_hb.log
	@grep '^HOLD CELLS PASS: 2 of 2 HB cells on input-port paths' $(HOLD_BAD)/outside_hb.log
	@grep '^HOLD CELLS FAIL: 1 of 2 HB cells outside hold repair' $(HOLD_BAD)/outside_hb.log
	sed 's/^ HB1xp67_ASAP7_75t_R input1 / BUFx2_ASAP7_75t_R input1 /' $(HOLD_OUTSIDE) > $(HOLD_BAD)/outside_buf.v
	@$(call hold_cells_run,$(HOLD_BAD)/outside_buf.v,$(HOLD_BAD)/outside_buf.log,2,0) || \
	  { cat $(HOLD_BAD)/outside_buf.log; exit 1; }
	@grep '^HOLD CELLS PASS: 0 of 1 HB cells outside hold repair' $(HOLD_BAD)/outside_buf.log
	sed 's/^ HB2xp67_ASAP7_75t_L hold1 (.A(net1),$$/ HB2xp67_ASAP7_75t_L hold1 (.A(net1));/; /^    .Y(net2));$$/d' \
	  $(HOLD_OUTSIDE) > $(HOLD_BAD)/open_hold.v
	@$(call hold_cells_run,$(HOLD_BAD)/open_hold.v,$(HOLD_BAD)/open_hold.log,2,0); status=$$?; \
	  if [ $$status -ne 2 ]; then cat $(HOLD_BAD)/open_hold.log; \
	    echo "hold cell check gave exit $$status on an HB cell with its output open"; exit 1; fi
	@grep '^HOLD CELLS ERROR: .*HB2xp67_ASAP7_75t_L hold1 needs exactly pins A and Y' $(HOLD_BAD)/open_hold.log

.PHONY: hold-cells hold-cells-bad hold-cells-outside-bad
