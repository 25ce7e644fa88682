# ------------------------------------------------------------------
# revb.mk    revision B sources, applied to copies
# ------------------------------------------------------------------

REVB_BUILD := $(BUILD)/revb
REVB_DESIGN := design_revb.json

# Revision B's RTL and bench are the released files with the patches of
# eco/revb applied, in copies under build/revb. The released files stay
# as they are, so every released level rebuilds unchanged.
REVB_PATCHES := $(wildcard eco/revb/*.patch)
REVB_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVB_DESIGN)"))["files"]))' 2>/dev/null)
REVB_BENCH   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVB_DESIGN)"))["bench"]["files"]))' 2>/dev/null)

# The copies are remade whenever a source or a patch changes content, and
# replaced only when the result differs, so nothing downstream reruns on
# a date alone.
$(REVB_BUILD)/sources.stamp: $(call flow_stamps,$(DESIGN_RTL) tb/tbe_model.sv tb/tbe_pipe.sv tb/tbe_tb.sv tb/reset_xcheck_tb.sv \
    $(REVB_PATCHES) $(REVB_DESIGN))
	@rm -rf $(REVB_BUILD)/next
	@mkdir -p $(REVB_BUILD)/next/rtl $(REVB_BUILD)/next/tb
	@cp $(DESIGN_RTL) $(REVB_BUILD)/next/rtl/
	@cp tb/tbe_model.sv tb/tbe_pipe.sv tb/tbe_tb.sv tb/reset_xcheck_tb.sv $(REVB_BUILD)/next/tb/
	@for patch in $(REVB_PATCHES); do \
	  patch --quiet --batch --forward --no-backup-if-mismatch -p1 -d $(REVB_BUILD)/next < $$patch \
	    || { echo "revision B: $$patch does not apply"; exit 1; }; \
	done
	@for file in $$(cd $(REVB_BUILD)/next && find rtl tb -name '*.sv'); do \
	  mkdir -p $(REVB_BUILD)/$$(dirname $$file); \
	  cmp -s $(REVB_BUILD)/next/$$file $(REVB_BUILD)/$$file || cp $(REVB_BUILD)/next/$$file $(REVB_BUILD)/$$file; \
	done
	@rm -rf $(REVB_BUILD)/next
	@touch $@
	@echo "revision B: sources in $(REVB_BUILD) from $(REVB_PATCHES)"

$(REVB_RTL) $(REVB_BENCH): $(REVB_BUILD)/sources.stamp
	@test -s $@

revb-sources: $(REVB_BUILD)/sources.stamp

.PHONY: revb-sources

# ==================================================================
# Metal-only fix on release 1.3's final layout
# ==================================================================

REVB_START  := $(ECO3_BUILD)/eco_final.odb
REVB_ENV     = $(FLOW_ENV) REVB_BUILD=$(REVB_BUILD) REVB_START=$(REVB_START)
REVB_STAMPS := $(REVB_BUILD)/stamps

$(REVB_BUILD)/1_connect.odb: $(call flow_stamps,eco/revb/connect.tcl $(REVB_START))
	@mkdir -p $(REVB_BUILD)/logs $(REVB_BUILD)/reports
	$(REVB_ENV) $(PNR) -log $(REVB_BUILD)/logs/1_connect.log eco/revb/connect.tcl
	@grep '^connect:' $(REVB_BUILD)/logs/1_connect.log

$(REVB_BUILD)/2_route_scratch.def: $(call flow_stamps,eco/revb/route.tcl $(FLOW_COMMON) $(REVB_BUILD)/1_connect.odb)
	$(REVB_ENV) $(PNR) -log $(REVB_BUILD)/logs/2_route.log eco/revb/route.tcl
	@grep '^route:' $(REVB_BUILD)/logs/2_route.log

revb-connect: $(REVB_BUILD)/1_connect.odb
revb-route: $(REVB_BUILD)/2_route_scratch.def

.PHONY: revb-connect revb-route

$(REVB_BUILD)/tbe_revb.def: $(call flow_stamps,eco/revb/splice.py $(REVB_BUILD)/2_route_scratch.def $(REVB_BUILD)/1_connect.odb)
	python3 eco/revb/splice.py --connected $(REVB_BUILD)/1_connect.def --routed $(REVB_BUILD)/2_route_scratch.def \
	  --fix-nets $(REVB_BUILD)/fix_nets.txt --out $@.next
	@mv -f $@.next $@

$(REVB_BUILD)/revb_final.odb: $(call flow_stamps,eco/revb/finish.tcl $(FLOW_COMMON) $(REVB_BUILD)/tbe_revb.def)
	$(REVB_ENV) $(PNR) -log $(REVB_BUILD)/logs/3_finish.log eco/revb/finish.tcl
	@grep '^finish:' $(REVB_BUILD)/logs/3_finish.log

$(REVB_BUILD)/tbe_revb.gds: $(call flow_stamps,flow/gds_merge.py $(REVB_BUILD)/tbe_revb.def)
	$(KLAYOUT_PYTHON) flow/gds_merge.py --tech $(GDS_TECH) --def $(REVB_BUILD)/tbe_revb.def \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --black-box fakeram_256x128 --out $@ \
	  > $(REVB_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(REVB_BUILD)/logs/gds.log; exit 1; }
	@tail -n 1 $(REVB_BUILD)/logs/gds.log

# Final timing on the sign-off extractor's parasitics, one corner a session
$(REVB_BUILD)/tbe_revb.spef: $(call flow_stamps,flow/spef.tcl $(REVB_BUILD)/tbe_revb.def $(ECO_KIT)/rcx_raised.rules)
	$(FLOW_ENV) SPEF_DEF=$(REVB_BUILD)/tbe_revb.def SPEF_RULES=$(ECO_KIT)/rcx_raised.rules SPEF_OUT=$@ \
	  $(EXTRACT_TOOL) flow/spef.tcl > $(REVB_BUILD)/logs/spef.log 2>&1 || { tail -n 20 $(REVB_BUILD)/logs/spef.log; exit 1; }

$(REVB_BUILD)/reports/timing_%.txt: flow/final_timing.tcl $(REVB_BUILD)/tbe_revb.spef $(REVB_BUILD)/revb_final.odb
	$(FLOW_ENV) TIMING_CORNER=$* TIMING_DB=$(REVB_BUILD)/revb_final.odb TIMING_SPEF=$(REVB_BUILD)/tbe_revb.spef \
	  $(PNR) flow/final_timing.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	@mv -f $@.log $@

revb-timing: $(REVB_BUILD)/reports/timing_slow.txt $(REVB_BUILD)/reports/timing_fast.txt
	@grep -h '^timing' $^

# Setup of every lane's credit paths and the worst slew on a fix net, for
# the run record
$(REVB_BUILD)/reports/credit_paths.txt: eco/revb/credit_paths.tcl eco/revb/spare_map.txt $(REVB_BUILD)/tbe_revb.spef \
    $(REVB_BUILD)/revb_final.odb
	$(FLOW_ENV) TIMING_DB=$(REVB_BUILD)/revb_final.odb TIMING_SPEF=$(REVB_BUILD)/tbe_revb.spef \
	  SPARE_MAP=eco/revb/spare_map.txt FIX_NETS=$(REVB_BUILD)/fix_nets.txt \
	  $(PNR) eco/revb/credit_paths.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	@mv -f $@.log $@

revb-credit-paths: $(REVB_BUILD)/reports/credit_paths.txt
	@grep -h '^credit paths' $<

revb: $(REVB_BUILD)/tbe_revb.gds $(REVB_BUILD)/revb_final.netlist.v

.PHONY: revb-timing revb-credit-paths revb

# ==================================================================
# Hand-off views
# ==================================================================

# Revision B's views come from its own database with the hand-off script
# of the released levels. The block's abstract must equal release 1.3's,
# since no pin, outline or blockage may change.
REVB_HANDOFF_DIR := $(BUILD)/handoff_revb
REVB_HANDOFF_FILES := $(addprefix $(REVB_HANDOFF_DIR)/,tbe.lef tbe.v tbe_func.sdc tbe_shift.sdc \
                        tbe_ss.lib tbe_tt.lib tbe_ff.lib tbe_ss.spef tbe_tt.spef tbe_ff.spef tbe.gds pin_order.txt)
REVB_CHAIN_FILE ?= $(REVB_BUILD)/scan_chains.txt
REVB_MASK_LOG   ?= $(BUILD)/checks/revb/masks/revb.log

handoff-revb: released-handoff $(REVB_BUILD)/revb_final.odb $(REVB_BUILD)/tbe_revb.gds $(REVB_BUILD)/tbe_revb.spef
	$(MAKE) --no-print-directory revb-chains revb-masks
	$(MAKE) --no-print-directory $(REVB_HANDOFF_FILES) HANDOFF_DIR=$(REVB_HANDOFF_DIR) \
	  HANDOFF_SOURCE=$(REVB_BUILD)/revb_final.odb HANDOFF_GDS=$(REVB_BUILD)/tbe_revb.gds \
	  HANDOFF_SPEF=$(REVB_BUILD)/tbe_revb.spef
	cp $(REVB_CHAIN_FILE) $(REVB_HANDOFF_DIR)/scan_chains.txt
	python3 eco/revb/lef_compare.py $(HANDOFF_DIR)/tbe.lef $(REVB_HANDOFF_DIR)/tbe.lef
	python3 eco/revb/eco_note.py --before $(ECO3_BUILD)/tbe_eco.def --after $(REVB_BUILD)/tbe_revb.def \
	  --spares eco/revb/spares_used.txt --masks $(REVB_MASK_LOG) --out $(REVB_HANDOFF_DIR)/eco_note.rst

# One M9 strap of VDD widened by a nanometre must be found.
handoff-revb-lef-bad: eco/revb/lef_compare.py
	@mkdir -p $(REVB_HANDOFF_DIR)/bad
	sed '0,/RECT  248.56 2.151 250.16 169.569/s//RECT  248.56 2.151 250.16 169.570/' \
	  $(HANDOFF_DIR)/tbe.lef > $(REVB_HANDOFF_DIR)/bad/strap_wider.lef
	@if python3 eco/revb/lef_compare.py $(HANDOFF_DIR)/tbe.lef $(REVB_HANDOFF_DIR)/bad/strap_wider.lef \
	  > $(REVB_HANDOFF_DIR)/bad/strap_wider.log; then echo "LEF comparison passed a changed strap"; exit 1; fi
	@grep '^FAIL  pin VDD differs' $(REVB_HANDOFF_DIR)/bad/strap_wider.log

.PHONY: handoff-revb handoff-revb-lef-bad
