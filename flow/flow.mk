# ------------------------------------------------------------------
# flow.mk    layout stages from floorplan onwards
# ------------------------------------------------------------------

FLOW_BUILD   := $(BUILD)/flow
NETLIST      ?= $(BUILD)/synth/tbe.v
FUNC_SDC     ?= constraints/func.sdc
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

FLOW_ENV = $(ROUTER_ENV) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) \
           NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC)

FLOW_COMMON = flow/kit.tcl flow/settings.tcl tools/router.tcl

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stamp holds the hash of one input and is rewritten only when that
# hash changes, so a stage reruns on new content and never on a new date.
FLOW_STAMPS := $(FLOW_BUILD)/stamps

$(FLOW_STAMPS)/%.sha: % flow-force
	@mkdir -p $(@D)
	@sha256sum < $< > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

flow_stamps = $(patsubst %,$(FLOW_STAMPS)/%.sha,$(1))

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

$(FLOW_BUILD)/1_floorplan.odb: $(call flow_stamps,flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST) $(FUNC_SDC))
	@mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_ENV) $(PNR) -log $(FLOW_BUILD)/logs/1_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/2_pins.odb: $(call flow_stamps,flow/pins.tcl $(FLOW_COMMON) $(FLOW_BUILD)/1_floorplan.odb)
	$(FLOW_ENV) $(PNR) -log $(FLOW_BUILD)/logs/2_pins.log flow/pins.tcl

$(FLOW_BUILD)/3_grid.odb: $(call flow_stamps,flow/power_grid.tcl $(FLOW_COMMON) $(FLOW_BUILD)/2_pins.odb)
	$(FLOW_ENV) $(PNR) -log $(FLOW_BUILD)/logs/3_grid.log flow/power_grid.tcl

$(FLOW_BUILD)/4_scan.odb: $(call flow_stamps,flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_BUILD)/3_grid.odb)
	$(FLOW_ENV) $(PNR) -log $(FLOW_BUILD)/logs/4_scan.log flow/scan_swap.tcl

$(FLOW_BUILD)/5_stitch.odb: $(call flow_stamps,flow/scan_stitch.tcl $(FLOW_COMMON) checks/unreset_registers.txt $(FLOW_BUILD)/4_scan.odb $(FUNC_SDC))
	$(FLOW_ENV) $(PNR) -log $(FLOW_BUILD)/logs/5_stitch.log flow/scan_stitch.tcl

$(FLOW_BUILD)/6_place.odb: $(call flow_stamps,flow/place.tcl $(FLOW_COMMON) $(FLOW_BUILD)/5_stitch.odb $(FUNC_SDC))
	$(FLOW_ENV) $(PNR) -log $(FLOW_BUILD)/logs/6_place.log flow/place.tcl

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

PICTURE_TOOL ?= openroad -no_splash -exit

$(FLOW_BUILD)/tbe_placed.png: $(call flow_stamps,flow/picture.tcl flow/kit.tcl $(FLOW_BUILD)/6_place.odb)
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(PICTURE_TOOL) flow/picture.tcl \
	  > $(FLOW_BUILD)/logs/picture.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/picture.log; exit 1; }
	@test -s $@

# ------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------

CHECK_TOOL ?= openroad -no_splash -exit

floorplan-check: $(FLOW_BUILD)/6_place.odb
	$(FLOW_ENV) PLACED_DEF=$(FLOW_BUILD)/6_place.def FLOORPLAN_DEF=$(FLOW_BUILD)/4_scan.def \
	  $(CHECK_TOOL) checks/floorplan_check.tcl > $(FLOW_BUILD)/logs/floorplan_check.log 2>&1; \
	  status=$$?; grep -E '^FAIL|passed,' $(FLOW_BUILD)/logs/floorplan_check.log; exit $$status

# The check must reject a placed design with one SRAM mirrored.
floorplan-check-bad: $(FLOW_BUILD)/6_place.odb
	sed -f tests/cases/floorplan_mirrored_sram.sed $(FLOW_BUILD)/6_place.def > $(FLOW_BUILD)/mirrored_sram.def
	@if $(FLOW_ENV) PLACED_DEF=$(FLOW_BUILD)/mirrored_sram.def FLOORPLAN_DEF=$(FLOW_BUILD)/4_scan.def \
	  $(CHECK_TOOL) checks/floorplan_check.tcl > $(FLOW_BUILD)/logs/floorplan_check_bad.log 2>&1; then \
	  echo "floorplan check passed a mirrored SRAM"; exit 1; fi
	@grep -E '^FAIL' $(FLOW_BUILD)/logs/floorplan_check_bad.log
	@grep -q '^FAIL  lane 5 SRAM orientation MX, planned R0' $(FLOW_BUILD)/logs/floorplan_check_bad.log

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

floorplan: $(FLOW_BUILD)/4_scan.odb

stitch: $(FLOW_BUILD)/5_stitch.odb

place: $(FLOW_BUILD)/6_place.odb

picture: $(FLOW_BUILD)/tbe_placed.png

.PHONY: floorplan stitch place picture floorplan-check floorplan-check-bad flow-force
