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
# Lane areas
# ------------------------------------------------------------------

# Each lane's synthesized cell area against the ceiling of its widened
# strip, before placement. The placement stage stops on the same test.
fast-lane-area: $(FAST_BUILD)/5_stitch.odb
	@mkdir -p $(FAST_BUILD)/logs
	@$(FAST_ENV) $(PNR) fast/lane_check.tcl > $(FAST_BUILD)/logs/lane_check.log 2>&1; \
	  status=$$?; grep -E '^lane|^LANE' $(FAST_BUILD)/logs/lane_check.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^LANE AREA PASS' $(FAST_BUILD)/logs/lane_check.log; then \
	    echo "LANE AREA PASS not reached, exit $$status"; exit 1; fi

# A share of 0.45 is under every lane's area, so all eight must fail.
fast-lane-area-bad: $(FAST_BUILD)/5_stitch.odb
	@mkdir -p $(FAST_BUILD)/logs
	@if $(FAST_ENV) LANE_AREA_SHARE=0.45 $(PNR) fast/lane_check.tcl > $(FAST_BUILD)/logs/lane_check_bad.log 2>&1; then \
	  echo "lane area check passed a share of 0.45"; exit 1; fi
	@grep '^LANE AREA FAIL: 8 of 8 lanes' $(FAST_BUILD)/logs/lane_check_bad.log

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
# Picture
# ------------------------------------------------------------------

$(FAST_BUILD)/tbe_fast.png: $(call fast_stamps,flow/picture_final.tcl flow/kit.tcl $(FAST_BUILD)/tbe_fast.def)
	QT_QPA_PLATFORM=offscreen $(FAST_ENV) PICTURE_DEF=$(FAST_BUILD)/tbe_fast.def PICTURE_PNG=$@ \
	  $(PICTURE_TOOL) flow/picture_final.tcl > $(FAST_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(FAST_BUILD)/logs/picture.log; exit 1; }
	@test -s $@

fast-picture: $(FAST_BUILD)/tbe_fast.png

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The released hand-off script, on the grade's final database, timed and
# extracted with the raised rules, into a folder of its own
FAST_HANDOFF_DIR   := $(BUILD)/handoff_fast
FAST_HANDOFF_SPEF  := $(FAST_BUILD)/tbe_fast.spef
FAST_HANDOFF_STAMPS = $(call fast_stamps,flow/handoff.tcl $(FAST_BACK) $(FAST_BUILD)/9_final.odb $(FAST_SHIFT_SDC))

FAST_HANDOFF_ENV = $(FAST_ENV) HANDOFF_DIR=$(FAST_HANDOFF_DIR) HANDOFF_SOURCE=$(FAST_BUILD)/9_final.odb \
                   HANDOFF_RULES=$(FAST_RULES) SHIFT_SDC=$(FAST_SHIFT_SDC)

FAST_HANDOFF_VIEWS  := $(addprefix $(FAST_HANDOFF_DIR)/,tbe.lef tbe.v tbe_func.sdc tbe_shift.sdc)
FAST_HANDOFF_MODELS := $(addprefix $(FAST_HANDOFF_DIR)/,tbe_ss.lib tbe_tt.lib tbe_ff.lib)
FAST_HANDOFF_SPEFS  := $(addprefix $(FAST_HANDOFF_DIR)/,tbe_ss.spef tbe_tt.spef tbe_ff.spef)

$(FAST_HANDOFF_VIEWS) &: $(FAST_HANDOFF_STAMPS)
	@mkdir -p $(FAST_HANDOFF_DIR)/logs
	$(FAST_HANDOFF_ENV) HANDOFF_PART=views $(PNR) -log $(FAST_HANDOFF_DIR)/logs/views.log flow/handoff.tcl

$(FAST_HANDOFF_DIR)/tbe_%.lib: $(FAST_HANDOFF_STAMPS)
	@mkdir -p $(FAST_HANDOFF_DIR)/logs
	$(FAST_HANDOFF_ENV) HANDOFF_PART=$* $(PNR) -log $(FAST_HANDOFF_DIR)/logs/model_$*.log flow/handoff.tcl

$(FAST_HANDOFF_SPEF): $(call fast_stamps,flow/spef.tcl $(FAST_BUILD)/tbe_fast.def $(FAST_RULES))
	$(FAST_ENV) SPEF_DEF=$(FAST_BUILD)/tbe_fast.def SPEF_RULES=$(FAST_RULES) SPEF_OUT=$@ \
	  $(EXTRACT_TOOL) flow/spef.tcl > $(FAST_BUILD)/logs/spef.log 2>&1 || { tail -n 20 $(FAST_BUILD)/logs/spef.log; exit 1; }

# The kit has one set of extraction rules, so each corner's file holds
# the same parasitics.
$(FAST_HANDOFF_DIR)/tbe_%.spef: $(FAST_HANDOFF_SPEF)
	@mkdir -p $(FAST_HANDOFF_DIR)
	cp $< $@

$(FAST_HANDOFF_DIR)/tbe.gds: $(FAST_BUILD)/tbe_fast.gds
	@mkdir -p $(FAST_HANDOFF_DIR)
	cp $< $@

$(FAST_HANDOFF_DIR)/pin_order.txt: $(FAST_BUILD)/2_pins.odb
	@mkdir -p $(FAST_HANDOFF_DIR)
	cp $(FAST_BUILD)/pin_order.txt $@

$(FAST_HANDOFF_DIR)/scan_chains.txt: $(FAST_BUILD)/5_stitch.odb
	@mkdir -p $(FAST_HANDOFF_DIR)
	cp $(FAST_BUILD)/scan_chains.txt $@

fast-handoff: $(FAST_HANDOFF_VIEWS) $(FAST_HANDOFF_MODELS) $(FAST_HANDOFF_SPEFS) $(FAST_HANDOFF_DIR)/tbe.gds \
              $(FAST_HANDOFF_DIR)/pin_order.txt $(FAST_HANDOFF_DIR)/scan_chains.txt

# The released views and the grade's are built by one target.
handoff: fast-handoff

# ------------------------------------------------------------------
# Final timing
# ------------------------------------------------------------------

# Each corner in a session of its own, on the sign-off extractor's
# parasitics with the raised rules, as sign-off times it
$(FAST_BUILD)/reports/timing_%.txt: $(call fast_stamps,flow/final_timing.tcl $(FAST_HANDOFF_SPEF) $(FAST_BUILD)/9_final.odb)
	@mkdir -p $(FAST_BUILD)/reports
	$(FAST_ENV) TIMING_CORNER=$* TIMING_DB=$(FAST_BUILD)/9_final.odb TIMING_SPEF=$(FAST_HANDOFF_SPEF) \
	  $(PNR) flow/final_timing.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	@mv -f $@.log $@

fast-final-timing: $(FAST_BUILD)/reports/timing_slow.txt $(FAST_BUILD)/reports/timing_fast.txt
	@grep -h '^timing' $^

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

fast-early-signoff: $(FAST_BUILD)/6_place.odb $(FAST_RULES)
	@mkdir -p $(FAST_CI)
	signoff run signoff/tbe_fast.toml --early $(FAST_BUILD)/6_place.def --out $(FAST_CI)/early \
	  > $(FAST_CI)/early.log 2>&1; status=$$?; tail -n 12 $(FAST_CI)/early.log; exit $$status

fast-placed-equiv: $(FAST_BUILD)/6_place.netlist.v
	$(MAKE) --no-print-directory fast-equiv FAST_EQUIV_NETLIST=$< FAST_EQUIV_DIR=$(FAST_CI)/equiv

fast-test: fast-lane-area fast-lane-area-bad fast-flow-check fast-floorplan-check fast-early-signoff fast-placed-equiv
	@echo "fast-test: passed"

# ------------------------------------------------------------------
# Own checks of the final grade
# ------------------------------------------------------------------

# Scan shift, reset, SLVT share, banned cells under the wider reading,
# floorplan and flow checks, hold cells by kind of path, equivalence of
# the final netlist to the RTL in two steps (placed netlist to the RTL,
# final netlist to the placed one) and the grade's clock and utilization
# figures. Every check runs, and any failure fails the target.
fast-own-checks: $(FAST_BUILD)/9_final.netlist.v $(FAST_BUILD)/tbe_fast.def $(FAST_BUILD)/6_place.netlist.v
	@failed=0; \
	$(MAKE) --no-print-directory own-checks CHECK_NETLIST=$(FAST_BUILD)/9_final.netlist.v \
	  CHAIN_FILE=$(FAST_BUILD)/scan_chains.txt SLVT_INPUT=$(FAST_BUILD)/tbe_fast.def || failed=1; \
	$(MAKE) --no-print-directory banned-count-wide BANNED_NETLIST=$(FAST_BUILD)/9_final.netlist.v || failed=1; \
	$(MAKE) --no-print-directory fast-floorplan-check fast-flow-check || failed=1; \
	$(MAKE) --no-print-directory hold-cells HOLD_NETLIST=$(FAST_BUILD)/9_final.netlist.v || failed=1; \
	$(MAKE) --no-print-directory fast-equiv FAST_EQUIV_NETLIST=$(FAST_BUILD)/6_place.netlist.v || failed=1; \
	$(MAKE) --no-print-directory fast-equiv-layout fast-equiv-layout-bad || failed=1; \
	grep -E '^final +(slow|fast|cells|clock gates|pipe|wr_|bus_)' $(FAST_BUILD)/logs/9_final.log || failed=1; \
	grep -E '^Design area' $(FAST_BUILD)/logs/9_final.log | tail -n 1 || failed=1; \
	if [ $$failed -ne 0 ]; then echo "fast own checks: FAIL"; exit 1; fi; echo "fast own checks: passed"

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

fast-synth: $(FAST_NETLIST)

fast-place: $(FAST_BUILD)/6_place.odb

fast-cts: $(FAST_BUILD)/7_cts.odb

fast-route: $(FAST_BUILD)/8_route.odb

fast-gds: $(FAST_BUILD)/tbe_fast.gds

.PHONY: fast-synth fast-place fast-cts fast-route fast-gds fast-test fast-flow-check fast-floorplan-check \
  fast-early-signoff fast-placed-equiv fast-handoff fast-own-checks fast-final-timing \
  fast-lane-area fast-lane-area-bad fast-picture
