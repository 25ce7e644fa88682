# ------------------------------------------------------------------
# eco3.mk    recovery round on round 2's final database
# ------------------------------------------------------------------

ECO3_BUILD   ?= $(BUILD)/eco3
ECO3_START   := $(ECO2_BUILD)/eco_final.odb
ECO3_ENV      = $(FLOW_ENV) ROUTER_FAST_PROCS=tools/router_fast.tcl ECO_BUILD=$(ECO3_BUILD) ECO_KIT=$(ECO2_KIT) ECO_START=$(ECO3_START)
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

# ==================================================================
# Port-register clocks and input hold chains
# ==================================================================

$(ECO3_BUILD)/3_clocks.odb: $(call flow_stamps,eco3/clocks.tcl $(ECO3_COMMON) $(ECO3_BUILD)/2_buffers.odb $(FUNC_SDC))
	$(ECO3_ENV) $(PNR) -log $(ECO3_BUILD)/logs/3_clocks.log eco3/clocks.tcl

# ==================================================================
# Recovery
# ==================================================================

$(ECO3_BUILD)/4_recover.odb: $(call flow_stamps,eco3/recover.tcl $(ECO3_COMMON) $(ECO3_BUILD)/3_clocks.odb $(FUNC_SDC))
	$(ECO3_ENV) $(PNR) -log $(ECO3_BUILD)/logs/4_recover.log eco3/recover.tcl

# ==================================================================
# Spare cells
# ==================================================================

$(ECO3_BUILD)/5_spares.odb: $(call flow_stamps,eco3/spares.tcl $(ECO3_COMMON) $(ECO3_BUILD)/4_recover.odb $(FUNC_SDC))
	$(ECO3_ENV) $(PNR) -log $(ECO3_BUILD)/logs/5_spares.log eco3/spares.tcl

# ==================================================================
# Routing and repair
# ==================================================================

$(ECO3_BUILD)/6_route.odb: $(call flow_stamps,eco3/route.tcl $(ECO3_COMMON) $(ECO3_BUILD)/5_spares.odb)
	$(ECO3_ENV) $(PNR) -log $(ECO3_BUILD)/logs/6_route.log eco3/route.tcl

$(ECO3_BUILD)/7_repair.odb: $(call flow_stamps,eco3/repair.tcl tools/router_fast.tcl $(ECO3_COMMON) $(ECO3_BUILD)/6_route.odb $(FUNC_SDC))
	$(ECO3_ENV) $(PNR) -log $(ECO3_BUILD)/logs/7_repair.log eco3/repair.tcl

# ==================================================================
# Finish and views
# ==================================================================

$(ECO3_BUILD)/eco_final.odb: $(call flow_stamps,eco3/finish.tcl $(ECO3_COMMON) $(ECO3_BUILD)/7_repair.odb $(FUNC_SDC))
	$(ECO3_ENV) $(PNR) -log $(ECO3_BUILD)/logs/8_finish.log eco3/finish.tcl

$(ECO3_BUILD)/tbe_eco.def: $(ECO3_BUILD)/eco_final.odb
	@test -s $@

$(ECO3_BUILD)/tbe_eco.gds: $(call flow_stamps,flow/gds_merge.py $(ECO3_BUILD)/tbe_eco.def)
	$(KLAYOUT_PYTHON) flow/gds_merge.py --tech $(GDS_TECH) --def $(ECO3_BUILD)/tbe_eco.def \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --black-box fakeram_256x128 --out $@ \
	  > $(ECO3_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(ECO3_BUILD)/logs/gds.log; exit 1; }
	@tail -n 1 $(ECO3_BUILD)/logs/gds.log

# Final timing on the sign-off extractor's parasitics, one corner a session
$(ECO3_BUILD)/tbe_eco.spef: $(call flow_stamps,flow/spef.tcl $(ECO3_BUILD)/tbe_eco.def $(ECO_KIT)/rcx_raised.rules)
	$(FLOW_ENV) SPEF_DEF=$(ECO3_BUILD)/tbe_eco.def SPEF_RULES=$(ECO_KIT)/rcx_raised.rules SPEF_OUT=$@ \
	  $(EXTRACT_TOOL) flow/spef.tcl > $(ECO3_BUILD)/logs/spef.log 2>&1 || { tail -n 20 $(ECO3_BUILD)/logs/spef.log; exit 1; }

$(ECO3_BUILD)/reports/timing_%.txt: flow/final_timing.tcl $(ECO3_BUILD)/tbe_eco.spef $(ECO3_BUILD)/eco_final.odb
	$(FLOW_ENV) TIMING_CORNER=$* TIMING_DB=$(ECO3_BUILD)/eco_final.odb TIMING_SPEF=$(ECO3_BUILD)/tbe_eco.spef \
	  $(PNR) flow/final_timing.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	@mv -f $@.log $@

eco3-timing: $(ECO3_BUILD)/reports/timing_slow.txt $(ECO3_BUILD)/reports/timing_fast.txt
	@grep -h '^timing' $^

$(ECO3_BUILD)/tbe_eco.png: $(call flow_stamps,flow/picture_final.tcl flow/kit.tcl $(ECO3_BUILD)/tbe_eco.def)
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) PICTURE_DEF=$(ECO3_BUILD)/tbe_eco.def PICTURE_PNG=$@ \
	  $(PICTURE_TOOL) flow/picture_final.tcl > $(ECO3_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(ECO3_BUILD)/logs/picture.log; exit 1; }
	@test -s $@

picture-eco3: $(ECO3_BUILD)/tbe_eco.png

eco3: $(ECO3_BUILD)/tbe_eco.gds $(ECO3_BUILD)/eco_final.netlist.v

.PHONY: eco3-cones eco3-timing picture-eco3 eco3
