# ------------------------------------------------------------------
# checks.mk    own checks beside sign-off
# ------------------------------------------------------------------

CHECKS_BUILD  := $(BUILD)/checks
CHECK_TIMEOUT ?= 600

# The flow's latest stitched netlist and its chain list: placed now,
# routed once the routing stage writes its own.
CHECK_NETLIST ?= $(FLOW_BUILD)/6_place.netlist.v
CHAIN_FILE    ?= $(FLOW_BUILD)/scan_chains.txt
SLVT_INPUT    ?= $(FLOW_BUILD)/6_place.def
SLVT_LIMIT    ?= 32.0

SRAM_MODEL    := tb/fakeram_256x128.sv

# A run passes only with exit code 0 and its own verdict line.
# $(call check_verdict,LOG,VERDICT)
check_verdict = status=$$?; grep -E '^(FAIL|chain |registers|both|pipe alone|ring alone|Instances|SLVT|SCAN|RESET)' $(1); \
  if [ $$status -ne 0 ] || ! grep -q '^$(2)' $(1); then echo "$(2) not reached, exit $$status: $(1)"; exit 1; fi

# ==================================================================
# Cell models
# ==================================================================

# The kit models only its RVT cells. The LVT and SLVT twins behave the
# same, so their modules are renamed copies, without the shared primitives.
CELL_MODEL_DIR := $(ASAP7_DIR)/verilog/stdcell
CELL_MODELS    := $(CHECKS_BUILD)/cells/asap7_cells.v

$(CELL_MODELS):
	@mkdir -p $(@D)
	cat $(CELL_MODEL_DIR)/asap7sc7p5t_*.v $(CELL_MODEL_DIR)/empty.v > $@.next
	for vt in L SL; do \
	  for model in $(CELL_MODEL_DIR)/asap7sc7p5t_*.v $(CELL_MODEL_DIR)/empty.v; do \
	    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $$model \
	      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g"; \
	  done; \
	done >> $@.next
	mv $@.next $@

# ==================================================================
# Scan shift
# ==================================================================

SCAN_BUILD := $(CHECKS_BUILD)/scan_shift

# $(call scan_shift_run,CHAIN FILE,FOLDER)
scan_shift_run = mkdir -p $(2) && rm -f $(2)/scan_shift.log && \
  tclsh checks/flop_checks.tcl $(1) checks/unreset_registers.txt scan $(2)/scan_flops.svh && \
  timeout $(CHECK_TIMEOUT) $(call simulate,scan_shift_tb,tb/scan_shift_tb.sv $(CHECK_NETLIST), \
    $(CELL_MODELS) $(SRAM_MODEL),,$(2),+chains=$(1)) > $(2)/scan_shift.log 2>&1; \
  $(call check_verdict,$(2)/scan_shift.log,SCAN SHIFT PASS)

scan-shift: $(CHECK_NETLIST) $(CHAIN_FILE) $(CELL_MODELS) checks/flop_checks.tcl
	@echo "scan shift: $(CHECK_NETLIST) with $(CHAIN_FILE)"
	@$(call scan_shift_run,$(CHAIN_FILE),$(SCAN_BUILD))

# Two neighbours of chain 2 swapped in the list: the chain still shifts,
# but both flops hold the other's bit.
scan-shift-bad: $(CHECK_NETLIST) $(CHAIN_FILE) $(CELL_MODELS) checks/flop_checks.tcl
	@mkdir -p $(SCAN_BUILD)/bad
	sed -f tests/cases/scan_swapped_flops.sed $(CHAIN_FILE) > $(SCAN_BUILD)/bad/swapped_flops_chains.txt
	@if ( $(call scan_shift_run,$(SCAN_BUILD)/bad/swapped_flops_chains.txt,$(SCAN_BUILD)/bad) ) > /dev/null 2>&1; then \
	  echo "scan shift passed a chain list with swapped flops"; exit 1; fi
	@grep -E '^chain  2 .*flops wrong +[0-9]+  FAIL$$' $(SCAN_BUILD)/bad/scan_shift.log
	@grep '^SCAN SHIFT FAIL: 1 of 16 chains' $(SCAN_BUILD)/bad/scan_shift.log

# ==================================================================
# Reset
# ==================================================================

RESET_BUILD := $(CHECKS_BUILD)/reset_xcheck

# The register list is written on every run, so that it always follows
# the chain list given.
# $(call register_list,rtl|netlist)
register_list = mkdir -p $(RESET_BUILD)/$(1) && \
  tclsh checks/flop_checks.tcl $(CHAIN_FILE) checks/unreset_registers.txt $(1) $(RESET_BUILD)/$(1)/registers.svh

reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

reset-xcheck-rtl: $(CHAIN_FILE) $(CELL_MODELS) checks/flop_checks.tcl
	@echo "reset check: RTL"
	@$(call register_list,rtl)
	@rm -f $(RESET_BUILD)/rtl/reset_xcheck.log
	@timeout $(CHECK_TIMEOUT) $(call simulate,reset_xcheck_tb,tb/reset_xcheck_tb.sv $(DESIGN_RTL), \
	  $(CELL_MODELS) $(SRAM_MODEL),,$(RESET_BUILD)/rtl,) > $(RESET_BUILD)/rtl/reset_xcheck.log 2>&1; \
	  $(call check_verdict,$(RESET_BUILD)/rtl/reset_xcheck.log,RESET XCHECK PASS)

# $(call reset_netlist_run,NETLIST,FOLDER)
reset_netlist_run = mkdir -p $(2) && rm -f $(2)/reset_xcheck.log && $(call register_list,netlist) && \
  timeout $(CHECK_TIMEOUT) $(call simulate,reset_xcheck_tb,tb/reset_xcheck_tb.sv $(1), \
    $(CELL_MODELS) $(SRAM_MODEL),NETLIST,$(RESET_BUILD)/netlist,) > $(2)/reset_xcheck.log 2>&1; \
  $(call check_verdict,$(2)/reset_xcheck.log,RESET XCHECK PASS)

reset-xcheck-netlist: $(CHAIN_FILE) $(CHECK_NETLIST) $(CELL_MODELS) checks/flop_checks.tcl
	@echo "reset check: $(CHECK_NETLIST)"
	@$(call reset_netlist_run,$(CHECK_NETLIST),$(RESET_BUILD)/netlist)

# Lane 0's link output gate tied off: its registers never take the reset.
reset-xcheck-bad: $(CHAIN_FILE) $(CHECK_NETLIST) $(CELL_MODELS) checks/flop_checks.tcl
	@mkdir -p $(RESET_BUILD)/bad
	sed -f tests/cases/reset_gate_tied_off.sed $(CHECK_NETLIST) > $(RESET_BUILD)/bad/gate_tied_off.v
	@cmp -s $(CHECK_NETLIST) $(RESET_BUILD)/bad/gate_tied_off.v && { echo "the patch matched nothing"; exit 1; } || true
	@if ( $(call reset_netlist_run,$(RESET_BUILD)/bad/gate_tied_off.v,$(RESET_BUILD)/bad) ) > /dev/null 2>&1; then \
	  echo "reset check passed a clock gate that never opens"; exit 1; fi
	@grep -m 4 -E '^FAIL  both: register u_lane0\.u_link\.pipe_wr_(addr|entry|opcode|retire)' $(RESET_BUILD)/bad/reset_xcheck.log

# ==================================================================
# SLVT share
# ==================================================================

SLVT_BUILD := $(CHECKS_BUILD)/slvt_share

# $(call slvt_share_run,DEF OR NETLIST,LOG)
slvt_share_run = timeout $(CHECK_TIMEOUT) tclsh checks/slvt_share.tcl $(1) $(SLVT_LIMIT) > $(2) 2>&1; \
  $(call check_verdict,$(2),SLVT PASS)

slvt-share: $(SLVT_INPUT)
	@mkdir -p $(SLVT_BUILD)
	@echo "SLVT share: $(SLVT_INPUT)"
	@$(call slvt_share_run,$(SLVT_INPUT),$(SLVT_BUILD)/slvt_share.log)

# Buffers, inverters, AND and XOR cells all made SLVT
slvt-share-bad: $(SLVT_INPUT)
	@mkdir -p $(SLVT_BUILD)
	sed -f tests/cases/slvt_excess.sed $(SLVT_INPUT) > $(SLVT_BUILD)/slvt_excess.def
	@if ( $(call slvt_share_run,$(SLVT_BUILD)/slvt_excess.def,$(SLVT_BUILD)/slvt_excess.log) ) > /dev/null 2>&1; then \
	  echo "SLVT check passed a design over its limit"; exit 1; fi
	@grep '^SLVT FAIL' $(SLVT_BUILD)/slvt_excess.log

# ==================================================================
# Own checks together
# ==================================================================

own-checks: scan-shift reset-xcheck slvt-share
	@echo "own checks: passed"

own-checks-bad: scan-shift-bad reset-xcheck-bad slvt-share-bad
	@echo "own checks: every bad case rejected"

.PHONY: scan-shift scan-shift-bad reset-xcheck reset-xcheck-rtl reset-xcheck-netlist \
        reset-xcheck-bad slvt-share slvt-share-bad own-checks own-checks-bad
