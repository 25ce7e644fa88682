# ------------------------------------------------------------------
# eco.mk    kit update taken on the signed-off database
# ------------------------------------------------------------------

ECO_VIEWS = $(ECO_KIT)/banned_cells.txt $(ECO_KIT)/rcx_raised.rules $(ECO_KIT)/set_rc_raised.tcl
ECO_ENV   = $(FLOW_ENV) ECO_BUILD=$(ECO_BUILD) ECO_KIT=$(ECO_KIT)
ECO_COMMON = eco/common.tcl $(BACK_COMMON) $(ECO_VIEWS)

# ==================================================================
# Steps
# ==================================================================

$(ECO_BUILD)/1_replace.odb: $(call flow_stamps,eco/replace.tcl $(ECO_COMMON) $(FLOW_BUILD)/9_final.odb $(FUNC_SDC))
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_ENV) $(PNR) -log $(ECO_BUILD)/logs/1_replace.log eco/replace.tcl

$(ECO_BUILD)/2_route.odb: $(call flow_stamps,eco/route.tcl $(ECO_COMMON) $(ECO_BUILD)/1_replace.odb)
	$(ECO_ENV) $(PNR) -log $(ECO_BUILD)/logs/2_route.log eco/route.tcl

$(ECO_BUILD)/3_repair.odb: $(call flow_stamps,eco/repair.tcl $(ECO_COMMON) $(ECO_BUILD)/2_route.odb $(FUNC_SDC))
	$(ECO_ENV) $(PNR) -log $(ECO_BUILD)/logs/3_repair.log eco/repair.tcl

$(ECO_BUILD)/eco_final.odb: $(call flow_stamps,eco/finish.tcl $(ECO_COMMON) $(ECO_BUILD)/3_repair.odb $(FUNC_SDC))
	$(ECO_ENV) $(PNR) -log $(ECO_BUILD)/logs/4_finish.log eco/finish.tcl

$(ECO_BUILD)/tbe_eco.def: $(ECO_BUILD)/eco_final.odb
	@test -s $@

$(ECO_BUILD)/tbe_eco.gds: $(call flow_stamps,flow/gds_merge.py $(ECO_BUILD)/tbe_eco.def)
	$(KLAYOUT_PYTHON) flow/gds_merge.py --tech $(GDS_TECH) --def $(ECO_BUILD)/tbe_eco.def \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --black-box fakeram_256x128 --out $@ \
	  > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	@tail -n 1 $(ECO_BUILD)/logs/gds.log

# ==================================================================
# Final timing on raised wires
# ==================================================================

$(ECO_BUILD)/tbe_eco.spef: $(call flow_stamps,flow/spef.tcl $(ECO_BUILD)/tbe_eco.def $(ECO_KIT)/rcx_raised.rules)
	$(FLOW_ENV) SPEF_DEF=$(ECO_BUILD)/tbe_eco.def SPEF_RULES=$(ECO_KIT)/rcx_raised.rules SPEF_OUT=$@ \
	  $(EXTRACT_TOOL) flow/spef.tcl > $(ECO_BUILD)/logs/spef.log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/spef.log; exit 1; }

$(ECO_BUILD)/reports/timing_%.txt: flow/final_timing.tcl $(ECO_BUILD)/tbe_eco.spef $(ECO_BUILD)/eco_final.odb
	$(FLOW_ENV) TIMING_CORNER=$* TIMING_DB=$(ECO_BUILD)/eco_final.odb TIMING_SPEF=$(ECO_BUILD)/tbe_eco.spef \
	  $(PNR) flow/final_timing.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	@mv -f $@.log $@

eco-timing: $(ECO_BUILD)/reports/timing_slow.txt $(ECO_BUILD)/reports/timing_fast.txt
	@grep -h '^timing' $^

# ==================================================================
# Picture
# ==================================================================

$(ECO_BUILD)/tbe_eco.png: $(call flow_stamps,flow/picture_final.tcl flow/kit.tcl $(ECO_BUILD)/tbe_eco.def)
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) PICTURE_DEF=$(ECO_BUILD)/tbe_eco.def PICTURE_PNG=$@ \
	  $(PICTURE_TOOL) flow/picture_final.tcl > $(ECO_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/logs/picture.log; exit 1; }
	@test -s $@

picture-eco: $(ECO_BUILD)/tbe_eco.png

eco: $(ECO_BUILD)/tbe_eco.gds $(ECO_BUILD)/eco_final.netlist.v

.PHONY: eco eco-timing picture-eco

# ==================================================================
# Second round: AO and OA cells with a banned first stage
# ==================================================================

# The second round starts from the first round's final database and
# reads the same views, with the wider banned list in place of the
# first, so that the first round's scripts serve both rounds unchanged.
ECO2_BUILD  ?= $(BUILD)/eco2
ECO2_KIT    := $(ECO2_BUILD)/kit
ECO2_VIEWS   = $(ECO2_KIT)/banned_cells.txt $(ECO2_KIT)/banned_kinds.txt \
               $(ECO2_KIT)/rcx_raised.rules $(ECO2_KIT)/set_rc_raised.tcl
ECO2_ENV     = $(FLOW_ENV) ECO_BUILD=$(ECO2_BUILD) ECO_KIT=$(ECO2_KIT) ECO_START=$(ECO_BUILD)/eco_final.odb
ECO2_COMMON  = eco/common.tcl $(BACK_COMMON) $(ECO2_VIEWS)

$(ECO2_KIT)/banned_cells.txt: $(ECO_KIT)/banned_cells_wide.txt
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_KIT)/banned_kinds.txt: $(ECO_KIT)/banned_kinds_wide.txt
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_KIT)/%: $(ECO_KIT)/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_BUILD)/1_replace.odb: $(call flow_stamps,eco/stage_replace.tcl $(ECO2_COMMON) $(ECO_BUILD)/eco_final.odb $(FUNC_SDC))
	@mkdir -p $(ECO2_BUILD)/logs
	$(ECO2_ENV) $(PNR) -log $(ECO2_BUILD)/logs/1_replace.log eco/stage_replace.tcl

$(ECO2_BUILD)/2_route.odb: $(call flow_stamps,eco/route.tcl $(ECO2_COMMON) $(ECO2_BUILD)/1_replace.odb)
	$(ECO2_ENV) $(PNR) -log $(ECO2_BUILD)/logs/2_route.log eco/route.tcl

$(ECO2_BUILD)/3_repair.odb: $(call flow_stamps,eco/stage_repair.tcl tools/router_eco.tcl $(ECO2_COMMON) $(ECO2_BUILD)/2_route.odb $(FUNC_SDC))
	$(ECO2_ENV) $(PNR) -log $(ECO2_BUILD)/logs/3_repair.log eco/stage_repair.tcl

$(ECO2_BUILD)/eco_final.odb: $(call flow_stamps,eco/finish.tcl $(ECO2_COMMON) $(ECO2_BUILD)/3_repair.odb $(FUNC_SDC))
	$(ECO2_ENV) $(PNR) -log $(ECO2_BUILD)/logs/4_finish.log eco/finish.tcl

$(ECO2_BUILD)/tbe_eco.def: $(ECO2_BUILD)/eco_final.odb
	@test -s $@

$(ECO2_BUILD)/tbe_eco.gds: $(call flow_stamps,flow/gds_merge.py $(ECO2_BUILD)/tbe_eco.def)
	$(KLAYOUT_PYTHON) flow/gds_merge.py --tech $(GDS_TECH) --def $(ECO2_BUILD)/tbe_eco.def \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --black-box fakeram_256x128 --out $@ \
	  > $(ECO2_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(ECO2_BUILD)/logs/gds.log; exit 1; }
	@tail -n 1 $(ECO2_BUILD)/logs/gds.log

$(ECO2_BUILD)/tbe_eco.spef: $(call flow_stamps,flow/spef.tcl $(ECO2_BUILD)/tbe_eco.def $(ECO_KIT)/rcx_raised.rules)
	$(FLOW_ENV) SPEF_DEF=$(ECO2_BUILD)/tbe_eco.def SPEF_RULES=$(ECO_KIT)/rcx_raised.rules SPEF_OUT=$@ \
	  $(EXTRACT_TOOL) flow/spef.tcl > $(ECO2_BUILD)/logs/spef.log 2>&1 || { tail -n 20 $(ECO2_BUILD)/logs/spef.log; exit 1; }

$(ECO2_BUILD)/reports/timing_%.txt: flow/final_timing.tcl $(ECO2_BUILD)/tbe_eco.spef $(ECO2_BUILD)/eco_final.odb
	$(FLOW_ENV) TIMING_CORNER=$* TIMING_DB=$(ECO2_BUILD)/eco_final.odb TIMING_SPEF=$(ECO2_BUILD)/tbe_eco.spef \
	  $(PNR) flow/final_timing.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	@mv -f $@.log $@

eco2-timing: $(ECO2_BUILD)/reports/timing_slow.txt $(ECO2_BUILD)/reports/timing_fast.txt
	@grep -h '^timing' $^

$(ECO2_BUILD)/tbe_eco.png: $(call flow_stamps,flow/picture_final.tcl flow/kit.tcl $(ECO2_BUILD)/tbe_eco.def)
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) PICTURE_DEF=$(ECO2_BUILD)/tbe_eco.def PICTURE_PNG=$@ \
	  $(PICTURE_TOOL) flow/picture_final.tcl > $(ECO2_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(ECO2_BUILD)/logs/picture.log; exit 1; }
	@test -s $@

picture-eco2: $(ECO2_BUILD)/tbe_eco.png

eco: $(ECO2_BUILD)/tbe_eco.gds $(ECO2_BUILD)/eco_final.netlist.v

.PHONY: eco2-timing picture-eco2
