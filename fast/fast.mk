# ------------------------------------------------------------------
# fast.mk    build of the 1.25 GHz grade
# ------------------------------------------------------------------

# The grade has its own netlist, constraints, settings and build folder,
# so that no input of a released stage changes.
FAST_BUILD     := $(BUILD)/fast
FAST_SYNTH_DIR := $(FAST_BUILD)/synth
FAST_NETLIST   := $(FAST_SYNTH_DIR)/tbe.v
FAST_SDC       := fast/constraints/func.sdc
FAST_SHIFT_SDC := fast/constraints/shift.sdc
FAST_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("fast/design.json"))["files"]))' 2>/dev/null)

# The updated kit: raised layer RC and the wider banned list
FAST_RC        := $(ECO_KIT)/set_rc_raised.tcl
FAST_RULES     := $(ECO_KIT)/rcx_raised.rules
FAST_BANNED    := $(ECO_KIT)/banned_cells_wide.txt

FAST_ENV = $(FAST_ROUTER_ENV) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FAST_BUILD) \
           NETLIST=$(FAST_NETLIST) FUNC_SDC=$(FAST_SDC) FAST_RC=$(FAST_RC) \
           FAST_RULES=$(FAST_RULES) FAST_BANNED=$(FAST_BANNED)

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

FAST_STAMPS := $(FAST_BUILD)/stamps

$(FAST_STAMPS)/%.sha: % flow-force
	@mkdir -p $(@D)
	@sha256sum < $< > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

fast_stamps = $(patsubst %,$(FAST_STAMPS)/%.sha,$(1))

include tools/fast.mk

# ------------------------------------------------------------------
# Floorplan to stitched scan
# ------------------------------------------------------------------

# Outline, SRAMs, pins, grid and scan come from the released scripts, so
# that the slot is the released one by construction.
FAST_FRONT := $(FLOW_COMMON) fast/settings.tcl fast/common.tcl tools/router_eco.tcl tools/router_fast.tcl

$(FAST_BUILD)/1_floorplan.odb: $(call fast_stamps,flow/floorplan.tcl $(FLOW_COMMON) $(FAST_NETLIST) $(FAST_SDC))
	@mkdir -p $(FAST_BUILD)/logs
	$(FAST_ENV) $(PNR) -log $(FAST_BUILD)/logs/1_floorplan.log flow/floorplan.tcl

$(FAST_BUILD)/2_pins.odb: $(call fast_stamps,flow/pins.tcl $(FLOW_COMMON) $(FAST_BUILD)/1_floorplan.odb)
	$(FAST_ENV) $(PNR) -log $(FAST_BUILD)/logs/2_pins.log flow/pins.tcl

$(FAST_BUILD)/3_grid.odb: $(call fast_stamps,flow/power_grid.tcl $(FLOW_COMMON) $(FAST_BUILD)/2_pins.odb)
	$(FAST_ENV) $(PNR) -log $(FAST_BUILD)/logs/3_grid.log flow/power_grid.tcl

$(FAST_BUILD)/4_scan.odb: $(call fast_stamps,flow/scan_swap.tcl $(FLOW_COMMON) $(FAST_BUILD)/3_grid.odb)
	$(FAST_ENV) $(PNR) -log $(FAST_BUILD)/logs/4_scan.log flow/scan_swap.tcl

$(FAST_BUILD)/5_stitch.odb: $(call fast_stamps,flow/scan_stitch.tcl $(FLOW_COMMON) checks/unreset_registers.txt \
    $(FAST_BUILD)/4_scan.odb $(FAST_SDC))
	$(FAST_ENV) $(PNR) -log $(FAST_BUILD)/logs/5_stitch.log flow/scan_stitch.tcl

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

$(FAST_BUILD)/6_place.odb: $(call fast_stamps,fast/place.tcl $(FAST_FRONT) $(FAST_BUILD)/5_stitch.odb \
    $(FAST_SDC) $(FAST_RC) $(FAST_BANNED))
	$(FAST_ENV) $(PNR) -log $(FAST_BUILD)/logs/6_place.log fast/place.tcl

# ------------------------------------------------------------------
# Clock tree, routing and final layout
# ------------------------------------------------------------------

FAST_BACK := $(FAST_FRONT) flow/corners.tcl fast/constraints/tbe_common.tcl $(FAST_SDC) $(FAST_RC) $(FAST_BANNED)

$(FAST_BUILD)/7_cts.odb: $(call fast_stamps,fast/cts.tcl $(FAST_BACK) $(FAST_BUILD)/6_place.odb)
	$(FAST_ENV) $(PNR) -log $(FAST_BUILD)/logs/7_cts.log fast/cts.tcl

$(FAST_BUILD)/8_route.odb: $(call fast_stamps,fast/route.tcl $(FAST_BACK) $(FAST_BUILD)/7_cts.odb $(FAST_RULES))
	$(FAST_ENV) $(PNR) -log $(FAST_BUILD)/logs/8_route.log fast/route.tcl

$(FAST_BUILD)/9_final.odb: $(call fast_stamps,fast/finish.tcl $(FAST_BACK) $(FAST_BUILD)/8_route.odb $(FAST_RULES))
	$(FAST_ENV) $(PNR) -log $(FAST_BUILD)/logs/9_final.log fast/finish.tcl

# The DEF is written in the same session as the final database.
$(FAST_BUILD)/tbe_fast.def: $(FAST_BUILD)/9_final.odb
	@test -s $@

$(FAST_BUILD)/tbe_fast.gds: $(call fast_stamps,flow/gds_merge.py $(FAST_BUILD)/tbe_fast.def)
	$(KLAYOUT_PYTHON) flow/gds_merge.py --tech $(GDS_TECH) --def $(FAST_BUILD)/tbe_fast.def \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --black-box fakeram_256x128 --out $@ \
	  > $(FAST_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(FAST_BUILD)/logs/gds.log; exit 1; }
	@tail -n 1 $(FAST_BUILD)/logs/gds.log

# ------------------------------------------------------------------
# Checks of the placed grade
# ------------------------------------------------------------------

# The released levels' flow and floorplan checks, on the grade's placed
# design, settings and logs
FAST_CI := $(BUILD)/ci/fast

fast-flow-check: $(FAST_BUILD)/6_place.odb
	@mkdir -p $(FAST_CI)
	$(FAST_ENV) PLACED_DEF=$(FAST_BUILD)/6_place.def FLOW_LOGS=$(FAST_BUILD)/logs \
	  $(PNR) checks/flow_check.tcl > $(FAST_CI)/flow_check.log 2>&1; \
	  status=$$?; grep -E '^FAIL|^      |passed,' $(FAST_CI)/flow_check.log; exit $$status

fast-floorplan-check: $(FAST_BUILD)/6_place.odb
	@mkdir -p $(FAST_CI)
	$(FAST_ENV) PLACED_DEF=$(FAST_BUILD)/6_place.def FLOORPLAN_DEF=$(FAST_BUILD)/4_scan.def \
	  $(CHECK_TOOL) checks/floorplan_check.tcl > $(FAST_CI)/floorplan_check.log 2>&1; \
	  status=$$?; grep -E '^FAIL|passed,' $(FAST_CI)/floorplan_check.log; exit $$status

fast-early-signoff: $(FAST_BUILD)/6_place.odb
	@mkdir -p $(FAST_CI)
	signoff run signoff/tbe_fast.toml --early $(FAST_BUILD)/6_place.def --out $(FAST_CI)/early \
	  > $(FAST_CI)/early.log 2>&1; status=$$?; tail -n 12 $(FAST_CI)/early.log; exit $$status

fast-placed-equiv: $(FAST_BUILD)/6_place.netlist.v
	$(MAKE) --no-print-directory fast-equiv FAST_EQUIV_NETLIST=$< FAST_EQUIV_DIR=$(FAST_CI)/equiv

fast-test: fast-flow-check fast-floorplan-check fast-early-signoff fast-placed-equiv
	@echo "fast-test: passed"

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

fast-synth: $(FAST_NETLIST)

fast-place: $(FAST_BUILD)/6_place.odb

fast-cts: $(FAST_BUILD)/7_cts.odb

fast-route: $(FAST_BUILD)/8_route.odb

fast-gds: $(FAST_BUILD)/tbe_fast.gds

.PHONY: fast-synth fast-place fast-cts fast-route fast-gds fast-test fast-flow-check fast-floorplan-check \
  fast-early-signoff fast-placed-equiv
