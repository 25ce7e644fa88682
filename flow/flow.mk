# ------------------------------------------------------------------
# flow.mk    layout stages from floorplan onwards
# ------------------------------------------------------------------

FLOW_BUILD   := $(BUILD)/flow
NETLIST      ?= $(BUILD)/synth/tbe.v
FUNC_SDC     ?= constraints/func.sdc
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) \
           NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC)

FLOW_COMMON = flow/kit.tcl flow/settings.tcl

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

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

floorplan: $(FLOW_BUILD)/3_grid.odb

.PHONY: floorplan flow-force
