# ------------------------------------------------------------------
# revb_checks.mk    own checks of revision B
# ------------------------------------------------------------------

REVB_CHECKS        ?= $(BUILD)/checks/revb
REVB_DEF           ?= $(REVB_BUILD)/tbe_revb.def
REVB_GDS           ?= $(REVB_BUILD)/tbe_revb.gds
REVB_NETLIST       ?= $(REVB_BUILD)/revb_final.netlist.v
REVB_ODB           ?= $(REVB_BUILD)/revb_final.odb
REVB_SPEF          ?= $(REVB_BUILD)/tbe_revb.spef
REVB_CHAINS        ?= $(REVB_BUILD)/scan_chains.txt
REVB_REFERENCE     ?= $(REVB_SYNTH_DIR)/tbe.v
REVB_SPARE_MAP     ?= eco/revb/spare_map.txt
REVB_SPARES_USED   ?= eco/revb/spares_used.txt
REVB_EQUIV_BUILD   ?= $(REVB_CHECKS)/equiv
REVB_EQUIV_NETLIST ?= $(REVB_EQUIV_BUILD)/renamed.v

# Release 1.3, on whose final layout revision B is made, and the baseline
RELEASE_DEF        ?= $(ECO3_BUILD)/tbe_eco.def
RELEASE_GDS        ?= $(ECO3_BUILD)/tbe_eco.gds
RELEASE_CHAINS     ?= $(FLOW_BUILD)/scan_chains.txt
BASELINE_DEF       ?= $(FLOW_BUILD)/tbe_final.def

REVB_PYTHON        ?= python3
REVB_LEFS           = $(SPARE_LEFS)

# A comma inside the arguments of a call
, := ,

# Layouts and netlists are read as they stand and are never
# prerequisites, so that no check starts a layout build. A missing input
# fails the check.
# $(call revb_require,FILES)
revb_require = for file in $(1); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done

# A run passes only with exit code 0 and its verdict line.
# $(call revb_verdict,LOG,VERDICT,SHOWN LINES)
revb_verdict = status=$$?; grep -E '$(3)' $(1); \
  if [ $$status -ne 0 ] || ! grep -q '^$(2)' $(1); then echo "$(2) not reached, exit $$status: $(1)"; exit 1; fi

# A bad case passes only when the check gives exit code 1 and the line
# that shows the fault.
# $(call revb_rejects,LOG,FIXED LINE)
revb_rejects = status=$$?; \
  if [ $$status -ne 1 ]; then tail -n 20 $(1); echo "exit $$status, not 1: $(1)"; exit 1; fi; \
  grep -F -- '$(2)' $(1) || { tail -n 20 $(1); echo "expected line missing: $(2)"; exit 1; }

# ==================================================================
# Chain file from a DEF
# ==================================================================

REVB_CHAIN_BUILD := $(REVB_CHECKS)/chains

# $(call chain_file_run,DEF,CHAIN FILE,LOG)
chain_file_run = timeout $(CHECK_TIMEOUT) $(REVB_PYTHON) checks/chain_file.py $(1) \
  $(addprefix --lef ,$(REVB_LEFS)) --out $(2) > $(3) 2>&1

revb-chains: checks/chain_file.py checks/netlist_reader.py
	@mkdir -p $(REVB_CHAIN_BUILD)
	@echo "scan chains: $(REVB_DEF) to $(REVB_CHAINS)"
	@$(call revb_require,$(REVB_DEF))
	@$(call chain_file_run,$(REVB_DEF),$(REVB_CHAINS),$(REVB_CHAIN_BUILD)/revb.log); \
	  $(call revb_verdict,$(REVB_CHAIN_BUILD)/revb.log,CHAINS PASS,^(chain|FAIL|CHAINS))

# Release 1.3's DEF must give back the chain file that its own checks
# read, which the scan stage wrote.
revb-chains-release: checks/chain_file.py checks/netlist_reader.py
	@mkdir -p $(REVB_CHAIN_BUILD)
	@echo "scan chains: $(RELEASE_DEF) against $(RELEASE_CHAINS)"
	@$(call revb_require,$(RELEASE_DEF) $(RELEASE_CHAINS))
	@$(call chain_file_run,$(RELEASE_DEF),$(REVB_CHAIN_BUILD)/release.txt,$(REVB_CHAIN_BUILD)/release.log); \
	  $(call revb_verdict,$(REVB_CHAIN_BUILD)/release.log,CHAINS PASS,^(FAIL|CHAINS))
	@diff $(RELEASE_CHAINS) $(REVB_CHAIN_BUILD)/release.txt > $(REVB_CHAIN_BUILD)/release.diff \
	  || { head -n 20 $(REVB_CHAIN_BUILD)/release.diff; echo "chain file differs from $(RELEASE_CHAINS)"; exit 1; }
	@echo "chain file of $(RELEASE_DEF) equals $(RELEASE_CHAINS)"

# Chain 0's second flop with its scan input cut must stop the trace with
# that pin named, and leave no chain file.
revb-chains-bad: checks/chain_file.py checks/netlist_reader.py tests/cases/scan_hop_cut.sed
	@mkdir -p $(REVB_CHAIN_BUILD)/bad
	@$(call revb_require,$(RELEASE_DEF))
	sed -f tests/cases/scan_hop_cut.sed $(RELEASE_DEF) > $(REVB_CHAIN_BUILD)/bad/hop_cut.def
	@cmp -s $(RELEASE_DEF) $(REVB_CHAIN_BUILD)/bad/hop_cut.def && { echo "the cut matched nothing"; exit 1; } || true
	@rm -f $(REVB_CHAIN_BUILD)/bad/hop_cut.txt
	@$(call chain_file_run,$(REVB_CHAIN_BUILD)/bad/hop_cut.def,$(REVB_CHAIN_BUILD)/bad/hop_cut.txt,$(REVB_CHAIN_BUILD)/bad/hop_cut.log); \
	  $(call revb_rejects,$(REVB_CHAIN_BUILD)/bad/hop_cut.log,FAIL  chain  0: pin SI of u_lane7.u_buffer.g_entry\[2\].stored\[21\]$$_DFF_P_ is open)
	@test ! -e $(REVB_CHAIN_BUILD)/bad/hop_cut.txt || { echo "a chain file was written"; exit 1; }

# ==================================================================
# Spare flops and their registers
# ==================================================================

REVB_RESET := $(REVB_CHECKS)/reset_xcheck

# The RTL has no spare flop, so the RTL run reads the chain file with
# each used spare flop renamed to the register it implements. The
# netlist run keeps the spare names and lists the spares of registers
# without reset beside the patterns.
# $(call spare_map_run,MAP,FOLDER)
spare_map_run = mkdir -p $(2) && timeout $(CHECK_TIMEOUT) $(REVB_PYTHON) checks/spare_map.py $(1) \
  --netlist $(REVB_NETLIST) --reference $(REVB_REFERENCE) $(addprefix --lef ,$(REVB_LEFS)) \
  --chains $(REVB_CHAINS) --release-chains $(RELEASE_CHAINS) --unreset checks/unreset_registers.txt \
  --rtl-chains $(2)/rtl_chains.txt --netlist-unreset $(2)/netlist_unreset.txt > $(2)/spare_map.log 2>&1

revb-spare-map: revb-chains checks/spare_map.py checks/netlist_reader.py
	@echo "spare map: $(REVB_SPARE_MAP)"
	@$(call revb_require,$(REVB_SPARE_MAP) $(REVB_NETLIST) $(REVB_REFERENCE) $(RELEASE_CHAINS))
	@$(call spare_map_run,$(REVB_SPARE_MAP),$(REVB_RESET)); \
	  $(call revb_verdict,$(REVB_RESET)/spare_map.log,SPARE MAP PASS,^(map|chains|FAIL|SPARE MAP))

# The hints of the equivalence proof name registers as the reference
# netlist does, so the proof reads a copy of the final netlist with the
# used spare flops renamed to the flops that they implement.
revb-equiv-netlist: checks/spare_map.py checks/netlist_reader.py
	@mkdir -p $(REVB_EQUIV_BUILD)
	@$(call revb_require,$(REVB_SPARE_MAP) $(REVB_NETLIST) $(REVB_REFERENCE))
	@timeout $(CHECK_TIMEOUT) $(REVB_PYTHON) checks/spare_map.py $(REVB_SPARE_MAP) --netlist $(REVB_NETLIST) \
	  --reference $(REVB_REFERENCE) $(addprefix --lef ,$(REVB_LEFS)) --renamed-netlist $(REVB_EQUIV_NETLIST) \
	  > $(REVB_EQUIV_BUILD)/rename.log 2>&1; \
	  $(call revb_verdict,$(REVB_EQUIV_BUILD)/rename.log,SPARE MAP PASS,^(map|FAIL|SPARE MAP))

# ==================================================================
# Scan shift
# ==================================================================

revb-scan-shift: CHECK_NETLIST = $(REVB_NETLIST)
revb-scan-shift: revb-chains $(CELL_MODELS) checks/flop_checks.tcl
	@echo "scan shift: $(REVB_NETLIST) with $(REVB_CHAINS)"
	@$(call revb_require,$(REVB_NETLIST))
	@$(call scan_shift_run,$(REVB_CHAINS),$(REVB_CHECKS)/scan_shift)

# ==================================================================
# Reset
# ==================================================================

revb-reset-rtl: revb-spare-map revb-sources $(CELL_MODELS) checks/flop_checks.tcl
	@echo "reset check: revision B's RTL"
	@mkdir -p $(REVB_RESET)/rtl
	@rm -f $(REVB_RESET)/rtl/reset_xcheck.log
	@tclsh checks/flop_checks.tcl $(REVB_RESET)/rtl_chains.txt checks/unreset_registers.txt rtl \
	  $(REVB_RESET)/rtl/registers.svh
	@timeout $(CHECK_TIMEOUT) $(call simulate,reset_xcheck_tb,$(REVB_BUILD)/tb/reset_xcheck_tb.sv $(REVB_RTL), \
	  $(CELL_MODELS) $(SRAM_MODEL),,$(REVB_RESET)/rtl,) > $(REVB_RESET)/rtl/reset_xcheck.log 2>&1; \
	  $(call check_verdict,$(REVB_RESET)/rtl/reset_xcheck.log,RESET XCHECK PASS)

revb-reset-netlist: revb-spare-map revb-sources $(CELL_MODELS) checks/flop_checks.tcl
	@echo "reset check: $(REVB_NETLIST)"
	@mkdir -p $(REVB_RESET)/netlist
	@rm -f $(REVB_RESET)/netlist/reset_xcheck.log
	@tclsh checks/flop_checks.tcl $(REVB_CHAINS) $(REVB_RESET)/netlist_unreset.txt netlist \
	  $(REVB_RESET)/netlist/registers.svh
	@timeout $(CHECK_TIMEOUT) $(call simulate,reset_xcheck_tb,$(REVB_BUILD)/tb/reset_xcheck_tb.sv $(REVB_NETLIST), \
	  $(CELL_MODELS) $(SRAM_MODEL),NETLIST,$(REVB_RESET)/netlist,) > $(REVB_RESET)/netlist/reset_xcheck.log 2>&1; \
	  $(call check_verdict,$(REVB_RESET)/netlist/reset_xcheck.log,RESET XCHECK PASS)

revb-reset-xcheck: revb-reset-rtl revb-reset-netlist

# The repeat register's entry pointed at a register that a flop of the
# netlist already implements, the entry left out, and the two registers
# swapped must each stop the RTL reset run at the map with the line that
# names the spare flop. The swap shows only in the clock gates.
REVB_MAP_BAD := $(REVB_CHECKS)/map_bad

# $(call spare_map_must_fail,NAME,SED SCRIPT,EXPECTED LINE PATTERN)
define spare_map_must_fail
	sed -e '$(2)' $(REVB_SPARE_MAP) > $(REVB_MAP_BAD)/$(1).txt
	@cmp -s $(REVB_SPARE_MAP) $(REVB_MAP_BAD)/$(1).txt && { echo "the change to the map matched nothing"; exit 1; } || true
	@if $(MAKE) --no-print-directory revb-reset-rtl REVB_SPARE_MAP=$(REVB_MAP_BAD)/$(1).txt \
	    REVB_RESET=$(REVB_MAP_BAD)/$(1) > $(REVB_MAP_BAD)/$(1).log 2>&1; then \
	  echo "the reset check passed a map with the bad case $(1)"; exit 1; fi
	@grep -E '$(strip $(3))' $(REVB_MAP_BAD)/$(1)/spare_map.log || { tail -n 20 $(REVB_MAP_BAD)/$(1).log; exit 1; }
	@grep '^SPARE MAP FAIL' $(REVB_MAP_BAD)/$(1)/spare_map.log
	@test ! -e $(REVB_MAP_BAD)/$(1)/rtl/reset_xcheck.log || { echo "the RTL run started"; exit 1; }
endef

revb-reset-map-bad: checks/spare_map.py
	@mkdir -p $(REVB_MAP_BAD)
	$(call spare_map_must_fail,wrong_register,s/^\(spare_[0-9_]*flop  *\)u_status\.inject_repeat /\1u_status.inject_on_retire /, \
	  ^FAIL +line [0-9]+: spare_[0-9_]+flop maps to u_status.inject_on_retire$(,) which u_status.inject_on_retire.* already implements)
	$(call spare_map_must_fail,missing_entry,/^spare_[0-9_]*flop  *u_status\.inject_repeat /d, \
	  ^FAIL +spare_[0-9_]+flop is on chain [0-9]+ at position [0-9]+$(,) but the map gives no register)
	$(call spare_map_must_fail,swapped,s/u_status\.inject_repeat /@/; s/u_ring\.u_access\.access_write_data\[6\] /u_status.inject_repeat /; s/@/u_ring.u_access.access_write_data[6] /, \
	  ^FAIL +line [0-9]+: spare_[0-9_]+flop is clocked from u_status.u_inject_gate.u_icg$(,) but its register u_ring.u_access.access_write_data\[6\] from u_ring.u_access.u_capture_gate.u_icg)

# ==================================================================
# Mask comparison
# ==================================================================

REVB_MASK_BUILD   := $(REVB_CHECKS)/masks
REVB_MASK_LAYERS  := M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
REVB_MASK_TIMEOUT ?= $(CHECK_TIMEOUT)

# $(call mask_compare_run,BEFORE,AFTER,LOG)
mask_compare_run = /usr/bin/time -f 'mask comparison: %e s, %M kB' -o $(3).time \
  timeout $(REVB_MASK_TIMEOUT) $(KLAYOUT_PYTHON) checks/mask_compare.py $(1) $(2) \
  --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --allowed $(REVB_MASK_LAYERS) --threads $(THREADS) > $(3) 2>&1

revb-masks: checks/mask_compare.py
	@mkdir -p $(REVB_MASK_BUILD)
	@echo "masks: $(REVB_GDS) against $(RELEASE_GDS)"
	@$(call revb_require,$(RELEASE_GDS) $(REVB_GDS))
	@$(call mask_compare_run,$(RELEASE_GDS),$(REVB_GDS),$(REVB_MASK_BUILD)/revb.log); \
	  $(call revb_verdict,$(REVB_MASK_BUILD)/revb.log,MASKS PASS,^(cell|changed|time|FAIL|MASKS)); \
	  grep -h '^mask comparison' $(REVB_MASK_BUILD)/revb.log.time

# Release 1.3 against itself must show no changed layer.
revb-masks-release: checks/mask_compare.py
	@mkdir -p $(REVB_MASK_BUILD)
	@echo "masks: $(RELEASE_GDS) against itself"
	@$(call revb_require,$(RELEASE_GDS))
	@$(call mask_compare_run,$(RELEASE_GDS),$(RELEASE_GDS),$(REVB_MASK_BUILD)/release.log); \
	  $(call revb_verdict,$(REVB_MASK_BUILD)/release.log,MASKS PASS: no layer changed,^(cell|changed|time|FAIL|MASKS)); \
	  grep -h '^mask comparison' $(REVB_MASK_BUILD)/release.log.time

# Release 1.3 with one NAND2 moved east by a site must fail on its
# placement and on the base layers under it.
revb-masks-bad: checks/mask_compare.py tests/cases/gds_moved_cell.py
	@mkdir -p $(REVB_MASK_BUILD)/bad
	@$(call revb_require,$(RELEASE_GDS))
	$(KLAYOUT_PYTHON) tests/cases/gds_moved_cell.py $(RELEASE_GDS) $(REVB_MASK_BUILD)/bad/moved_cell.gds
	@$(call mask_compare_run,$(RELEASE_GDS),$(REVB_MASK_BUILD)/bad/moved_cell.gds,$(REVB_MASK_BUILD)/bad/moved_cell.log); \
	  $(call revb_rejects,$(REVB_MASK_BUILD)/bad/moved_cell.log,FAIL  11/0 Active drawing changed)
	@grep -F 'FAIL  cell references: 1 only before, 1 only after' $(REVB_MASK_BUILD)/bad/moved_cell.log
	@grep '^MASKS FAIL' $(REVB_MASK_BUILD)/bad/moved_cell.log
	@grep -h '^mask comparison' $(REVB_MASK_BUILD)/bad/moved_cell.log.time

# ==================================================================
# Spare use
# ==================================================================

REVB_SPARE_BUILD := $(REVB_CHECKS)/spare_use

# $(call spare_use_run,DEF,LIST,LOG)
spare_use_run = timeout $(CHECK_TIMEOUT) $(REVB_PYTHON) checks/spare_use.py $(1) --used $(2) \
  $(addprefix --lef ,$(REVB_LEFS)) > $(3) 2>&1

revb-spare-use: checks/spare_use.py checks/netlist_reader.py
	@mkdir -p $(REVB_SPARE_BUILD)
	@echo "spare use: $(REVB_DEF) against $(REVB_SPARES_USED)"
	@$(call revb_require,$(REVB_DEF) $(REVB_SPARES_USED))
	@$(call spare_use_run,$(REVB_DEF),$(REVB_SPARES_USED),$(REVB_SPARE_BUILD)/revb.log); \
	  $(call revb_verdict,$(REVB_SPARE_BUILD)/revb.log,SPARE USE PASS,^(used|FAIL|SPARE USE))

# The spare check's small DEF with one NAND2 of tile 1,1 put to use must
# pass with that cell listed, and fail when it is not listed, when an
# unused NOR2 is listed, and when one of its inputs stays tied.
REVB_SPARE_BAD := $(REVB_SPARE_BUILD)/bad

revb-spare-use-bad: checks/spare_use.py checks/netlist_reader.py tests/cases/spare_case.py
	@mkdir -p $(REVB_SPARE_BAD)
	$(REVB_PYTHON) tests/cases/spare_case.py $(REVB_SPARE_BAD)/spare_case.def
	sed -f tests/cases/spare_use_nand.sed $(REVB_SPARE_BAD)/spare_case.def > $(REVB_SPARE_BAD)/nand.def
	sed -f tests/cases/spare_use_half_tied.sed $(REVB_SPARE_BAD)/spare_case.def > $(REVB_SPARE_BAD)/half_tied.def
	@$(call spare_use_run,$(REVB_SPARE_BAD)/nand.def,tests/cases/spare_use_listed.txt,$(REVB_SPARE_BAD)/listed.log) \
	  || { cat $(REVB_SPARE_BAD)/listed.log; echo "spare use failed the good case"; exit 1; }
	@grep '^SPARE USE PASS: 1 cells used as listed in 1 tiles, 4 of 5 groups left complete' $(REVB_SPARE_BAD)/listed.log
	@$(call spare_use_run,$(REVB_SPARE_BAD)/nand.def,tests/cases/spare_use_none.txt,$(REVB_SPARE_BAD)/not_listed.log); \
	  $(call revb_rejects,$(REVB_SPARE_BAD)/not_listed.log,FAIL  tile 1$(,)1: spare_1_1_nand0 is used (pin A on net _000003_) but not listed)
	@$(call spare_use_run,$(REVB_SPARE_BAD)/nand.def,tests/cases/spare_use_listed_tied.txt,$(REVB_SPARE_BAD)/listed_tied.log); \
	  $(call revb_rejects,$(REVB_SPARE_BAD)/listed_tied.log,FAIL  tile 1$(,)1: spare_1_1_nor0 is listed$(,) but is still complete on its tie net)
	@$(call spare_use_run,$(REVB_SPARE_BAD)/half_tied.def,tests/cases/spare_use_listed.txt,$(REVB_SPARE_BAD)/half_tied.log); \
	  $(call revb_rejects,$(REVB_SPARE_BAD)/half_tied.log,FAIL  tile 1$(,)1: spare_1_1_nand0 is listed$(,) but pin B is still on tie net spare_1_1_low)

# ==================================================================
# Checks of the released levels on revision B's files
# ==================================================================

revb-slvt-share:
	@mkdir -p $(REVB_CHECKS)
	@echo "SLVT share: $(REVB_DEF)"
	@$(call revb_require,$(REVB_DEF))
	@$(call slvt_share_run,$(REVB_DEF),$(REVB_CHECKS)/slvt_share.log)

revb-banned:
	@$(call revb_require,$(REVB_NETLIST))
	@$(MAKE) --no-print-directory banned-count-wide BANNED_NETLIST=$(REVB_NETLIST)

# SRAMs, ports, pins and bus flops against the baseline and release 1.3
revb-frozen:
	@$(call revb_require,$(REVB_DEF) $(BASELINE_DEF) $(RELEASE_DEF))
	@$(MAKE) --no-print-directory frozen-check FROZEN_START=$(BASELINE_DEF) FROZEN_FINAL=$(REVB_DEF) \
	  FROZEN_BUILD=$(REVB_CHECKS)/frozen_baseline
	@$(MAKE) --no-print-directory frozen-check FROZEN_START=$(RELEASE_DEF) FROZEN_FINAL=$(REVB_DEF) \
	  FROZEN_BUILD=$(REVB_CHECKS)/frozen_release

# Limits as at release 1.3
revb-hold-cells:
	@$(call revb_require,$(REVB_NETLIST))
	@$(MAKE) --no-print-directory hold-cells HOLD_NETLIST=$(REVB_NETLIST) HOLD_MAX_ON_PORTS=1400 \
	  HOLD_MAX_OUTSIDE_REPAIR=0

revb-port-clocks:
	@$(MAKE) --no-print-directory port-clocks PORT_CLOCK_DB=$(REVB_ODB) PORT_CLOCK_SPEF=$(REVB_SPEF) \
	  PORT_CLOCK_BUILD=$(REVB_CHECKS)/port_clocks

# ==================================================================
# Own checks together
# ==================================================================

# Every check runs, and any failure fails the target after all have run.
REVB_OWN_CHECKS := revb-chains-release revb-scan-shift revb-reset-xcheck revb-masks revb-spare-use \
                   revb-slvt-share revb-banned revb-frozen revb-hold-cells revb-port-clocks \
                   revb-equiv revb-equiv-rev-a

REVB_OWN_CHECKS_BAD := revb-chains-bad revb-reset-map-bad revb-masks-bad revb-spare-use-bad

# $(call revb_each,TARGETS,LOG FOLDER)
revb_each = mkdir -p $(2); failed=""; \
  for target in $(1); do \
    $(MAKE) --no-print-directory $$target > $(2)/$$target.log 2>&1 && result=pass || { result=FAIL; failed="$$failed $$target"; }; \
    printf '%-22s %s  %s\n' $$target $$result $(2)/$$target.log; \
  done; \
  if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

revb-own-checks:
	@$(call revb_each,$(REVB_OWN_CHECKS),$(REVB_CHECKS)/logs)
	@echo "revision B own checks: passed"

revb-own-checks-bad:
	@$(call revb_each,$(REVB_OWN_CHECKS_BAD),$(REVB_CHECKS)/logs_bad)
	@echo "revision B own checks: every bad case rejected"

.PHONY: revb-chains revb-chains-release revb-chains-bad revb-spare-map revb-scan-shift revb-reset-rtl \
  revb-equiv-netlist revb-reset-netlist revb-reset-xcheck revb-reset-map-bad revb-masks revb-masks-release revb-masks-bad \
  revb-spare-use revb-spare-use-bad revb-slvt-share revb-banned revb-frozen revb-hold-cells \
  revb-port-clocks revb-own-checks revb-own-checks-bad
