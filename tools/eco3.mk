# ------------------------------------------------------------------
# eco3.mk    tool commands of the recovery round
# ------------------------------------------------------------------

# Every flavour is read so that the cones' cells are known by function;
# the script maps to RVT alone.
CONE_LIBS := $(foreach vt,L R SL, \
               $(foreach family,AO INVBUF OA SIMPLE, \
                 $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)VT_SS_nldm_2*.lib.gz)) \
               $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
CONE_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CONE_EFFORT ?= high

# ==================================================================
# Cone synthesis
# ==================================================================

$(CONE_DIR)/synth/cones.v: $(call flow_stamps,tools/synth_cones.tcl $(CONE_DIR)/cones.v \
    $(ECO2_KIT)/set_rc_raised.tcl $(ECO2_KIT)/banned_cells.txt)
	@mkdir -p $(CONE_DIR)/synth
	$(SYNTH) tools/synth_cones.tcl -out $(CONE_DIR)/synth -cones $(CONE_DIR)/cones.v \
	  -sdc $(CONE_DIR)/budgets.sdc -threads $(THREADS) -effort $(CONE_EFFORT) \
	  $(addprefix -lib ,$(CONE_LIBS)) $(addprefix -lef ,$(CONE_LEFS)) \
	  -rc $(ECO2_KIT)/set_rc_raised.tcl -dont-use-list $(ECO2_KIT)/banned_cells.txt \
	  > $(CONE_DIR)/synth/synth.log 2>&1 || { tail -n 30 $(CONE_DIR)/synth/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(CONE_DIR)/synth/synth.log

# ==================================================================
# Proofs of the remapped netlist
# ==================================================================

# Round 2's netlist, without its fill, tap and decap cells, is the
# reference, and the merged netlist is proved against it. Registers pair
# by name, so no hints are needed.
CONE_EQUIV_DIR := $(ECO3_BUILD)/equiv_round2

# $(call cone_equiv_job,DIR,NETLIST)
cone_equiv_job = rm -rf $(1); mkdir -p $(1)/in; \
  grep -vE '^ (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$' $(ECO2_BUILD)/eco_final.netlist.v > $(1)/round2.v; \
  $(SYNTH) ref --top tbe $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
    --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(1)/round2.v > $(1)/ref.log 2>&1 \
    || { cat $(1)/ref.log; exit 1; }; \
  python3 tools/drop_port.py tbe $(2) $(1)/in/net.v scan_out; \
  sed -e "s|@LIBERTY@|$(shell echo $(SLOW_LIBS) | sed "s/[^ ]*/'&'/g; s/ /, /g")|" \
      -e "s|@THREADS@|$(THREADS)|" tools/equiv_netlist.yaml > $(1)/job.yaml

eco3-cone-equiv: $(CONE_DIR)/merged.v
	@echo "equivalence: $(CONE_DIR)/merged.v against round 2's netlist"
	@$(call cone_equiv_job,$(CONE_EQUIV_DIR),$(CONE_DIR)/merged.v)
	@cd $$(realpath $(CONE_EQUIV_DIR)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out || tail -n 20 eqcheck.out; exit $$status

# The first remapped NAND2 made an AND2 must give a counterexample (exit 1);
# an undecided proof (exit 2) or a pass fails this case.
eco3-cone-equiv-bad: $(CONE_DIR)/merged.v
	@echo "equivalence: one remapped gate changed must be rejected"
	@$(call cone_equiv_job,$(CONE_EQUIV_DIR)_bad,$(CONE_DIR)/merged.v)
	@awk '!done && /^ NAND2x[0-9p]+_ASAP7_75t_R remap_/ {sub(/NAND2x[0-9p]+_ASAP7_75t_R/, "AND2x2_ASAP7_75t_R"); done = 1} {print}' \
	  $(CONE_EQUIV_DIR)_bad/in/net.v > $(CONE_EQUIV_DIR)_bad/changed.v
	@diff $(CONE_EQUIV_DIR)_bad/in/net.v $(CONE_EQUIV_DIR)_bad/changed.v | grep '^>  AND2x2_ASAP7_75t_R remap_' \
	  || { echo "no remapped NAND2 to change"; exit 1; }
	@mv $(CONE_EQUIV_DIR)_bad/changed.v $(CONE_EQUIV_DIR)_bad/in/net.v
	@cd $$(realpath $(CONE_EQUIV_DIR)_bad) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out; \
	  if [ $$status -ne 1 ]; then echo "one remapped gate changed gave exit $$status, not a counterexample"; exit 1; fi

# The merged netlist against the RTL, as every final netlist
eco3-cone-rtl-equiv: $(CONE_DIR)/merged.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(CONE_DIR)/merged.v EQUIV_DIR=$(ECO3_BUILD)/equiv_rtl_cones

.PHONY: eco3-cone-equiv eco3-cone-equiv-bad eco3-cone-rtl-equiv
