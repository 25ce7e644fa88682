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

FAST_ENV = $(ROUTER_ENV) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FAST_BUILD) \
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
FAST_FRONT := $(FLOW_COMMON) fast/settings.tcl fast/common.tcl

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
# Targets
# ------------------------------------------------------------------

fast-synth: $(FAST_NETLIST)

fast-place: $(FAST_BUILD)/6_place.odb

.PHONY: fast-synth fast-place
