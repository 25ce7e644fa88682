# ------------------------------------------------------------------
# eco3.mk    recovery round on round 2's final database
# ------------------------------------------------------------------

ECO3_BUILD   ?= $(BUILD)/eco3
ECO3_START   := $(ECO2_BUILD)/eco_final.odb
ECO3_ENV      = $(FLOW_ENV) ECO_BUILD=$(ECO3_BUILD) ECO_KIT=$(ECO2_KIT) ECO_START=$(ECO3_START)
ECO3_COMMON   = eco/common.tcl eco3/common.tcl eco3/settings.tcl $(BACK_COMMON) $(ECO2_VIEWS)
CONE_DIR     := $(ECO3_BUILD)/cones

# ==================================================================
# Cone remapping
# ==================================================================

# The cones of round 2's rebuilt cells, their border nets and budgets
$(CONE_DIR)/cones.v: $(call flow_stamps,eco3/cones.tcl $(ECO3_COMMON) $(ECO3_START) $(FUNC_SDC))
	@mkdir -p $(ECO3_BUILD)/logs $(CONE_DIR)
	$(ECO3_ENV) CONE_DIR=$(CONE_DIR) $(PNR) -log $(ECO3_BUILD)/logs/0_cones.log eco3/cones.tcl
	@grep '^cones:' $(ECO3_BUILD)/logs/0_cones.log

# The remapped cones in the block netlist, for the proofs, and the same
# change as edits for the layout
$(CONE_DIR)/merged.v: $(call flow_stamps,eco3/merge_cones.py $(CONE_DIR)/synth/cones.v $(ECO2_BUILD)/eco_final.netlist.v)
	python3 eco3/merge_cones.py --netlist $(ECO2_BUILD)/eco_final.netlist.v \
	  --cells $(CONE_DIR)/cells.txt --ports $(CONE_DIR)/ports.txt --cones $(CONE_DIR)/synth/cones.v \
	  --out $@ --edits $(CONE_DIR)/edits.txt

$(ECO3_BUILD)/1_cones.odb: $(call flow_stamps,eco3/remap.tcl $(ECO3_COMMON) $(ECO3_START) $(CONE_DIR)/merged.v $(FUNC_SDC))
	$(ECO3_ENV) CONE_CELLS=$(CONE_DIR)/cells.txt CONE_EDITS=$(CONE_DIR)/edits.txt \
	  $(PNR) -log $(ECO3_BUILD)/logs/1_cones.log eco3/remap.tcl

eco3-cones: $(ECO3_BUILD)/1_cones.odb

# ==================================================================
# Buffering
# ==================================================================

$(ECO3_BUILD)/2_buffers.odb: $(call flow_stamps,eco3/buffers.tcl $(ECO3_COMMON) $(ECO3_BUILD)/1_cones.odb $(FUNC_SDC))
	$(ECO3_ENV) $(PNR) -log $(ECO3_BUILD)/logs/2_buffers.log eco3/buffers.tcl

.PHONY: eco3-cones
