# ------------------------------------------------------------------
# eco_checks.mk    own checks of the kit-update ECO
# ------------------------------------------------------------------

FROZEN_START ?= $(FLOW_BUILD)/tbe_final.def
FROZEN_FINAL ?= $(BUILD)/eco3/tbe_eco.def
FROZEN_BUILD ?= $(BUILD)/checks/frozen

# ==================================================================
# Frozen objects
# ==================================================================

# $(call frozen_check_run,FINAL DEF,LOG)
frozen_check_run = timeout $(CHECK_TIMEOUT) tclsh checks/frozen_check.tcl $(FROZEN_START) $(1) > $(2) 2>&1

# The DEFs are not prerequisites, so that the check never starts a
# rebuild of the baseline or the ECO. A missing DEF fails the check.
frozen-check: checks/frozen_check.tcl
	@mkdir -p $(FROZEN_BUILD)
	@echo "frozen check: $(FROZEN_FINAL) against $(FROZEN_START)"
	@$(call frozen_check_run,$(FROZEN_FINAL),$(FROZEN_BUILD)/frozen_check.log); \
	  status=$$?; cat $(FROZEN_BUILD)/frozen_check.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^FROZEN PASS' $(FROZEN_BUILD)/frozen_check.log; then \
	    echo "FROZEN PASS not reached, exit $$status: $(FROZEN_BUILD)/frozen_check.log"; exit 1; fi

# A stage-1 bus flop one site east, the lane 5 SRAM mirrored and a ring
# pin one track north. Each must give its own FAIL line, and nothing else.
frozen-check-bad: checks/frozen_check.tcl tests/cases/frozen_moved_objects.sed
	@mkdir -p $(FROZEN_BUILD)/bad
	sed -f tests/cases/frozen_moved_objects.sed $(FROZEN_START) > $(FROZEN_BUILD)/bad/moved_objects.def
	@if $(call frozen_check_run,$(FROZEN_BUILD)/bad/moved_objects.def,$(FROZEN_BUILD)/bad/frozen_check.log); then \
	  echo "frozen check passed a DEF with moved objects"; exit 1; fi
	@grep -F 'FAIL  bus flop u_bus.stage_data[0]$$_DFF_P_: location was 4.320 66.690, is 4.374 66.690' \
	  $(FROZEN_BUILD)/bad/frozen_check.log
	@grep -F 'FAIL  SRAM u_lane5.u_sram.u_ram: orientation was N, is FS' $(FROZEN_BUILD)/bad/frozen_check.log
	@grep -F 'FAIL  port ring_in_data[0]: shapes gone FIXED LAYER M4 0.000 162.384 0.084 162.408, new FIXED LAYER M4 0.000 162.432 0.084 162.456' \
	  $(FROZEN_BUILD)/bad/frozen_check.log
	@grep '^FROZEN FAIL: 3 differences' $(FROZEN_BUILD)/bad/frozen_check.log

# The recovery round against round 2's final DEF, which release 1.1
# signed off
frozen-check-round:
	@$(MAKE) --no-print-directory frozen-check FROZEN_START=$(BUILD)/eco2/tbe_eco.def \
	  FROZEN_BUILD=$(BUILD)/checks/frozen_round

.PHONY: frozen-check frozen-check-bad frozen-check-round
