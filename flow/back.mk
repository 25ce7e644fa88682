# ------------------------------------------------------------------
# back.mk    clock tree, routing, final layout and hand-off views
# ------------------------------------------------------------------

SHIFT_SDC   ?= constraints/shift.sdc
BACK_COMMON := $(FLOW_COMMON) flow/corners.tcl constraints/tbe_common.tcl

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

$(FLOW_BUILD)/7_cts.odb: $(call flow_stamps,flow/cts.tcl $(BACK_COMMON) $(FLOW_BUILD)/6_place.odb $(FUNC_SDC))
	$(FLOW_ENV) $(PNR) -log $(FLOW_BUILD)/logs/7_cts.log flow/cts.tcl

$(FLOW_BUILD)/8_route.odb: $(call flow_stamps,flow/route.tcl $(BACK_COMMON) $(FLOW_BUILD)/7_cts.odb $(FUNC_SDC))
	$(FLOW_ENV) $(PNR) -log $(FLOW_BUILD)/logs/8_route.log flow/route.tcl

$(FLOW_BUILD)/9_final.odb: $(call flow_stamps,flow/finish.tcl $(BACK_COMMON) $(FLOW_BUILD)/8_route.odb $(FUNC_SDC))
	$(FLOW_ENV) $(PNR) -log $(FLOW_BUILD)/logs/9_final.log flow/finish.tcl

# The DEF is written in the same session as the final database.
$(FLOW_BUILD)/tbe_final.def: $(FLOW_BUILD)/9_final.odb
	@test -s $@

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# Standard cells from the kit's layouts. The kit has no layout of the
# SRAM, which stays an empty cell and is checked by its LEF pins.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_TECH       := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
GDS_CELLS      := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_BUILD)/tbe_final.gds: $(call flow_stamps,flow/gds_merge.py $(FLOW_BUILD)/tbe_final.def)
	$(KLAYOUT_PYTHON) flow/gds_merge.py --tech $(GDS_TECH) --def $(FLOW_BUILD)/tbe_final.def \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --black-box fakeram_256x128 --out $@ \
	  > $(FLOW_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/gds.log; exit 1; }
	@tail -n 1 $(FLOW_BUILD)/logs/gds.log

# ------------------------------------------------------------------
# Final timing
# ------------------------------------------------------------------

# Parasitics from the sign-off extractor, then each corner in a session
# of its own, as sign-off times it
EXTRACT_TOOL ?= openroad -no_splash -exit

$(FLOW_BUILD)/tbe_final.spef: $(call flow_stamps,flow/spef.tcl $(FLOW_BUILD)/tbe_final.def)
	$(FLOW_ENV) SPEF_DEF=$(FLOW_BUILD)/tbe_final.def SPEF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF_OUT=$@ \
	  $(EXTRACT_TOOL) flow/spef.tcl > $(FLOW_BUILD)/logs/spef.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/spef.log; exit 1; }

$(FLOW_BUILD)/reports/timing_%.txt: flow/final_timing.tcl $(FLOW_BUILD)/tbe_final.spef $(FLOW_BUILD)/9_final.odb
	$(FLOW_ENV) TIMING_CORNER=$* TIMING_DB=$(FLOW_BUILD)/9_final.odb TIMING_SPEF=$(FLOW_BUILD)/tbe_final.spef \
	  $(PNR) flow/final_timing.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	@mv -f $@.log $@

final-timing: $(FLOW_BUILD)/reports/timing_slow.txt $(FLOW_BUILD)/reports/timing_fast.txt
	@grep -h '^timing' $^

.PHONY: final-timing

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The views come from the database of the recovery round, the third of
# the kit-update ECO, timed on the raised rules. make handoff-round2
# builds those of release 1.1's database into a folder of their own.
ECO_BUILD      ?= $(BUILD)/eco
ECO2_BUILD     ?= $(BUILD)/eco2
ECO3_BUILD     ?= $(BUILD)/eco3
ECO_KIT        ?= $(ECO_BUILD)/kit
HANDOFF_ROUND  ?= $(ECO3_BUILD)
HANDOFF_DIR    ?= $(BUILD)/handoff
HANDOFF_SOURCE ?= $(HANDOFF_ROUND)/eco_final.odb
HANDOFF_GDS    ?= $(HANDOFF_ROUND)/tbe_eco.gds
HANDOFF_SPEF   ?= $(HANDOFF_ROUND)/tbe_eco.spef
HANDOFF_RULES  ?= $(ECO_KIT)/rcx_raised.rules
HANDOFF_STAMPS := $(call flow_stamps,flow/handoff.tcl $(BACK_COMMON) $(HANDOFF_SOURCE) \
                    $(HANDOFF_RULES) $(FUNC_SDC) $(SHIFT_SDC))

HANDOFF_ENV = $(FLOW_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SOURCE=$(HANDOFF_SOURCE) \
              HANDOFF_RULES=$(HANDOFF_RULES) SHIFT_SDC=$(SHIFT_SDC)

HANDOFF_VIEWS  := $(addprefix $(HANDOFF_DIR)/,tbe.lef tbe.v tbe_func.sdc tbe_shift.sdc)
HANDOFF_MODELS := $(addprefix $(HANDOFF_DIR)/,tbe_ss.lib tbe_tt.lib tbe_ff.lib)
HANDOFF_SPEFS  := $(addprefix $(HANDOFF_DIR)/,tbe_ss.spef tbe_tt.spef tbe_ff.spef)

$(HANDOFF_VIEWS) &: $(HANDOFF_STAMPS)
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_ENV) HANDOFF_PART=views $(PNR) -log $(HANDOFF_DIR)/logs/views.log flow/handoff.tcl

$(HANDOFF_DIR)/tbe_%.lib: $(HANDOFF_STAMPS)
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_ENV) HANDOFF_PART=$* $(PNR) -log $(HANDOFF_DIR)/logs/model_$*.log flow/handoff.tcl

# The kit has one set of extraction rules, so each corner's file holds the
# sign-off extractor's parasitics of the final layout.
$(HANDOFF_DIR)/tbe_%.spef: $(HANDOFF_SPEF)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/tbe.gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The stitch stage writes the chain list, and no later stage or the ECO
# changes a chain.
$(HANDOFF_DIR)/scan_chains.txt: $(FLOW_BUILD)/5_stitch.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_BUILD)/scan_chains.txt $@

# The pin stage writes the order beside its database, and no later stage
# moves a pin.
$(HANDOFF_DIR)/pin_order.txt: $(FLOW_BUILD)/2_pins.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_BUILD)/pin_order.txt $@

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

cts: $(FLOW_BUILD)/7_cts.odb

route: $(FLOW_BUILD)/8_route.odb

finish: $(FLOW_BUILD)/9_final.odb

gds: $(FLOW_BUILD)/tbe_final.gds

released-handoff: $(HANDOFF_VIEWS) $(HANDOFF_MODELS) $(HANDOFF_SPEFS) $(HANDOFF_DIR)/tbe.gds \
                  $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_DIR)/scan_chains.txt

handoff: released-handoff

handoff-round2:
	$(MAKE) --no-print-directory released-handoff HANDOFF_ROUND=$(ECO2_BUILD) HANDOFF_DIR=$(BUILD)/handoff_round2

.PHONY: cts route finish gds handoff released-handoff handoff-round2

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

$(FLOW_BUILD)/tbe_final.png: $(call flow_stamps,flow/picture_final.tcl flow/kit.tcl $(FLOW_BUILD)/tbe_final.def)
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(PICTURE_TOOL) flow/picture_final.tcl \
	  > $(FLOW_BUILD)/logs/picture_final.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/picture_final.log; exit 1; }
	@test -s $@

picture-final: $(FLOW_BUILD)/tbe_final.png

.PHONY: picture-final
