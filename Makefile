# ------------------------------------------------------------------
# Makefile    build, flow and checks of the broadcast engine
# ------------------------------------------------------------------

SHELL  := /bin/bash
BUILD  ?= build
THREADS ?= 4

.DEFAULT_GOAL := help

help:
	@echo "targets: model bench synth place route signoff test"

include tools/tools.mk
include flow/flow.mk
include flow/back.mk
include checks/checks.mk
include model/model.mk
include eco/kit.mk
include eco/eco.mk
include checks/eco_checks.mk
include checks/hold_cells.mk
include checks/spare_check.mk
include checks/port_clocks.mk
include fast/fast.mk
include eco3/eco3.mk
include tools/eco3.mk
include eco/revb/revb.mk
include tools/revb_synth.mk
include checks/revb_checks.mk
include tools/revb.mk
include doc/doc.mk

.PHONY: help

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

CI_BUILD   := $(BUILD)/ci
PLACED_DEF  = $(FLOW_BUILD)/6_place.def

# Sign-off checks of every landing; coverage joins them at RTL freeze.
CI_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants

FLOW_CHECK_ENV = $(FLOW_ENV) PLACED_DEF=$(PLACED_DEF) FLOW_LOGS=$(FLOW_BUILD)/logs

test: ci-signoff flow-check flow-check-bad placed-equiv early-signoff floorplan-check floorplan-check-bad \
      eco-kit-doc-check eco-kit-doc-check-bad banned-count-bad banned-count-wide-bad hold-cells-bad spare-check-bad \
      fast-test revb-test
	@echo "test: passed"

ci-signoff:
	@mkdir -p $(CI_BUILD)
	signoff run signoff/tbe.toml --only $(CI_SIGNOFF_ONLY) --out $(CI_BUILD)/signoff \
	  > $(CI_BUILD)/signoff.log 2>&1; status=$$?; tail -n 12 $(CI_BUILD)/signoff.log; exit $$status

# Unmatched constraints, unconstrained endpoints, illegal macros and open
# supplies in the placed design and its stage logs
flow-check: $(FLOW_BUILD)/6_place.odb
	@mkdir -p $(CI_BUILD)
	$(FLOW_CHECK_ENV) $(PNR) checks/flow_check.tcl > $(CI_BUILD)/flow_check.log 2>&1; \
	  status=$$?; grep -E '^FAIL|^      |passed,' $(CI_BUILD)/flow_check.log; exit $$status

# One bad input per fault that the flow check must reject
define flow_check_must_fail
	@if $(FLOW_CHECK_ENV) $(2) $(PNR) checks/flow_check.tcl > $(CI_BUILD)/flow_check_$(1).log 2>&1; then \
	  echo "flow check passed the bad case $(1)"; exit 1; fi
	@grep -E '^FAIL  $(3)' $(CI_BUILD)/flow_check_$(1).log
endef

flow-check-bad: $(FLOW_BUILD)/6_place.odb
	@mkdir -p $(CI_BUILD)
	$(call flow_check_must_fail,unmatched,FUNC_SDC=tests/cases/flow_unmatched_constraint.sdc,constraints:)
	$(call flow_check_must_fail,unconstrained,FUNC_SDC=tests/cases/flow_unconstrained_output.sdc,timing setup:)
	sed -f tests/cases/flow_sram_off_core.sed $(PLACED_DEF) > $(CI_BUILD)/sram_off_core.def
	$(call flow_check_must_fail,off_core,PLACED_DEF=$(CI_BUILD)/sram_off_core.def,u_lane0.u_sram.u_ram lies inside the core)
	sed -f tests/cases/flow_open_supply.sed $(PLACED_DEF) > $(CI_BUILD)/open_supply.def
	$(call flow_check_must_fail,open_supply,PLACED_DEF=$(CI_BUILD)/open_supply.def,supplies:)

# The last netlist of the CI flow against the RTL
placed-equiv: $(FLOW_BUILD)/6_place.netlist.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$< EQUIV_DIR=$(CI_BUILD)/equiv

early-signoff: $(FLOW_BUILD)/6_place.odb
	@mkdir -p $(CI_BUILD)
	signoff run signoff/tbe.toml --early $(PLACED_DEF) --out $(CI_BUILD)/early \
	  > $(CI_BUILD)/early.log 2>&1; status=$$?; tail -n 12 $(CI_BUILD)/early.log; exit $$status

# Revision B: its patches apply, its bench, coverage and mutants pass on
# its RTL, and its constraints hold on its reference netlist. Its layout
# needs release 1.3's, which CI does not build, so only the spare use
# check's bad cases, which need no layout, run here.
revb-ci-signoff: $(REVB_BUILD)/sources.stamp
	@mkdir -p $(CI_BUILD)
	signoff run signoff/tbe_revb.toml --only $(CI_SIGNOFF_ONLY) --out $(CI_BUILD)/revb_signoff \
	  > $(CI_BUILD)/revb_signoff.log 2>&1; status=$$?; tail -n 12 $(CI_BUILD)/revb_signoff.log; exit $$status

revb-early-signoff: $(REVB_SYNTH_DIR)/tbe.v
	@mkdir -p $(CI_BUILD)
	signoff run signoff/tbe_revb.toml --early $(REVB_SYNTH_DIR)/tbe.v --out $(CI_BUILD)/revb_early \
	  > $(CI_BUILD)/revb_early.log 2>&1; status=$$?; tail -n 12 $(CI_BUILD)/revb_early.log; exit $$status

revb-test: revb-ci-signoff revb-early-signoff revb-spare-use-bad
	@echo "revb-test: passed"

.PHONY: test ci-signoff flow-check flow-check-bad placed-equiv early-signoff revb-ci-signoff \
        revb-early-signoff revb-test

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

SIGNOFF_JOBS    ?= 4
SIGNOFF_ARGS    ?=
SIGNOFF_OUT      := $(BUILD)/signoff/tbe
ECO_SIGNOFF_OUT  := $(BUILD)/signoff/tbe_eco
FAST_SIGNOFF_OUT := $(BUILD)/signoff/tbe_fast
REVB_SIGNOFF_OUT := $(BUILD)/signoff/tbe_revb
FINAL_NETLIST    := $(FLOW_BUILD)/9_final.netlist.v
ECO_NETLIST      := $(ECO3_BUILD)/eco_final.netlist.v
FAST_FINAL_NETLIST := $(FAST_BUILD)/9_final.netlist.v

BASELINE_VIEWS := $(FLOW_BUILD)/tbe_final.def $(FLOW_BUILD)/tbe_final.gds $(FINAL_NETLIST)
ECO_FINAL      := $(ECO3_BUILD)/tbe_eco.def $(ECO3_BUILD)/tbe_eco.gds $(ECO_NETLIST) $(ECO3_BUILD)/tbe_eco.spef \
                  $(ECO2_BUILD)/tbe_eco.def $(ECO_VIEWS) $(ECO2_VIEWS)
FAST_FINAL     := $(FAST_BUILD)/tbe_fast.def $(FAST_BUILD)/tbe_fast.gds $(FAST_FINAL_NETLIST) $(FAST_BUILD)/6_place.odb
REVB_FINAL     := $(REVB_BUILD)/tbe_revb.def $(REVB_BUILD)/tbe_revb.gds $(REVB_BUILD)/revb_final.netlist.v \
                  $(REVB_BUILD)/revb_final.odb $(REVB_BUILD)/tbe_revb.spef $(REVB_SYNTH_DIR)/tbe.v $(REVB_RTL) $(REVB_BENCH)

# $(call signoff_run,CONFIGURATION,OUT)
signoff_run = { signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(2) > $(2).log 2>&1; echo $$? > $(2).status; }

# $(call own_checks_run,NETLIST,DEF,LOG)
own_checks_run = $(MAKE) --no-print-directory own-checks CHECK_NETLIST=$(1) SLVT_INPUT=$(2) > $(3) 2>&1

# The baseline, the kit-update ECO, the 1.25 GHz grade and revision B are
# signed off side by side, each by the whole sign-off run, and then the own
# checks run on the four final netlists. Anything failing fails the
# target, after all have run.
signoff: $(BASELINE_VIEWS) $(ECO_FINAL) $(FAST_FINAL) $(REVB_FINAL)
	@mkdir -p $(BUILD)/signoff
	$(call signoff_run,signoff/tbe.toml,$(SIGNOFF_OUT)) & \
	$(call signoff_run,signoff/tbe_eco.toml,$(ECO_SIGNOFF_OUT)) & \
	$(call signoff_run,signoff/tbe_fast.toml,$(FAST_SIGNOFF_OUT)) & \
	$(call signoff_run,signoff/tbe_revb.toml,$(REVB_SIGNOFF_OUT)) & \
	wait
	@tail -n 40 $(SIGNOFF_OUT).log; tail -n 40 $(ECO_SIGNOFF_OUT).log; tail -n 40 $(FAST_SIGNOFF_OUT).log; \
	  tail -n 40 $(REVB_SIGNOFF_OUT).log
	@failed=0; \
	$(call own_checks_run,$(FINAL_NETLIST),$(FLOW_BUILD)/tbe_final.def,$(BUILD)/signoff/own_baseline.log) || failed=1; \
	$(call own_checks_run,$(ECO_NETLIST),$(ECO3_BUILD)/tbe_eco.def,$(BUILD)/signoff/own_eco.log) || failed=1; \
	$(MAKE) --no-print-directory banned-count-wide BANNED_NETLIST=$(ECO_NETLIST) > $(BUILD)/signoff/banned_eco.log 2>&1 || failed=1; \
	$(MAKE) --no-print-directory frozen-check > $(BUILD)/signoff/frozen_eco.log 2>&1 || failed=1; \
	$(MAKE) --no-print-directory frozen-check-round > $(BUILD)/signoff/frozen_round.log 2>&1 || failed=1; \
	$(MAKE) --no-print-directory eco-equiv > $(BUILD)/signoff/equiv_eco.log 2>&1 || failed=1; \
	$(MAKE) --no-print-directory hold-cells HOLD_NETLIST=$(ECO_NETLIST) HOLD_MAX_ON_PORTS=1400 \
	  HOLD_MAX_OUTSIDE_REPAIR=0 > $(BUILD)/signoff/hold_eco.log 2>&1 || failed=1; \
	$(MAKE) --no-print-directory port-clocks > $(BUILD)/signoff/port_clocks_eco.log 2>&1 || failed=1; \
	$(MAKE) --no-print-directory spare-check > $(BUILD)/signoff/spare_eco.log 2>&1 || failed=1; \
	$(MAKE) --no-print-directory fast-own-checks > $(BUILD)/signoff/own_fast.log 2>&1 || failed=1; \
	$(MAKE) --no-print-directory revb-own-checks > $(BUILD)/signoff/own_revb.log 2>&1 || failed=1; \
	grep -h -E '^(SCAN SHIFT|RESET XCHECK|SLVT|BANNED|FROZEN|HOLD CELLS|PORT CLOCKS|SPARE) |Verdict|^fast|^revb-|^revision B|passed,|^FAIL' \
	  $(BUILD)/signoff/own_baseline.log $(BUILD)/signoff/own_eco.log $(BUILD)/signoff/banned_eco.log \
	  $(BUILD)/signoff/frozen_eco.log $(BUILD)/signoff/frozen_round.log $(BUILD)/signoff/equiv_eco.log \
	  $(BUILD)/signoff/hold_eco.log $(BUILD)/signoff/port_clocks_eco.log $(BUILD)/signoff/spare_eco.log \
	  $(BUILD)/signoff/own_fast.log $(BUILD)/signoff/own_revb.log; \
	exit $$(( $$(cat $(SIGNOFF_OUT).status) | $$(cat $(ECO_SIGNOFF_OUT).status) | \
	          $$(cat $(FAST_SIGNOFF_OUT).status) | $$(cat $(REVB_SIGNOFF_OUT).status) | failed ))

# The post-ECO netlist against the RTL
eco-equiv: $(ECO_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_NETLIST) EQUIV_DIR=$(ECO3_BUILD)/equiv

# Bad cases of the ECO's own checks, on the routed baseline
eco-checks-bad: banned-count-bad banned-count-wide-bad frozen-check-bad rc-check-bad eco-kit-doc-check-bad

.PHONY: signoff eco-equiv eco-checks-bad
