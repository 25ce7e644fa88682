# ------------------------------------------------------------------
# fast.mk    tool commands of the 1.25 GHz grade
# ------------------------------------------------------------------

# ==================================================================
# Kit views
# ==================================================================

# LVT by default and SLVT where a path needs it. The RVT sequential view
# is read for the clock gate that the RTL's wrapper names, and synthesis
# bars every other RVT cell.
FAST_SYNTH_VT ?= L SL

FAST_SLOW_LIBS := $(foreach vt,$(FAST_SYNTH_VT), \
                    $(foreach family,AO INVBUF OA SIMPLE, \
                      $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)VT_SS_nldm_2*.lib.gz)) \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                  $(ASAP7_LIB_DIR)/fakeram_256x128.lib

FAST_SYNTH_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,$(FAST_SYNTH_VT) R,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(ASAP7_DIR)/lef/fakeram_256x128.lef

# ==================================================================
# Layout
# ==================================================================

# The router's own commands of the grade, beside those of the released flow
FAST_ROUTER_ENV = $(ROUTER_ENV) ROUTER_FAST_PROCS=tools/router_fast.tcl

# ==================================================================
# Synthesis
# ==================================================================

# The updated kit from the start: its banned cells under the wider
# reading are never used, and the wire estimates carry the raised M1 to
# M7 capacitance.
$(FAST_SYNTH_DIR)/tbe.v: $(call fast_stamps,tools/synth_fast.tcl fast/design.json $(FAST_RTL) \
    $(FAST_SDC) fast/constraints/tbe_common.tcl $(FAST_RC) $(FAST_BANNED))
	@mkdir -p $(FAST_SYNTH_DIR)
	@echo "synthesis: $@"
	@$(SYNTH) tools/synth_fast.tcl -out $(FAST_SYNTH_DIR) -threads $(THREADS) -sdc $(FAST_SDC) \
	  -rc $(FAST_RC) -dont-use-list $(FAST_BANNED) \
	  $(addprefix -lib ,$(FAST_SLOW_LIBS)) $(addprefix -lef ,$(FAST_SYNTH_LEFS)) $(FAST_RTL) \
	  > $(FAST_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(FAST_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(FAST_SYNTH_DIR)/synth.log

# ==================================================================
# Equivalence
# ==================================================================

# As the released levels' proof, with the grade's synthesis hints. The
# layout may add cells of any flavour, so every flavour is read.
FAST_EQUIV_NETLIST ?= $(FAST_SYNTH_DIR)/tbe.v
FAST_EQUIV_DIR     ?= $(FAST_BUILD)/equiv

fast-equiv: $(FAST_EQUIV_NETLIST) $(FAST_SYNTH_DIR)/tbe.v
	@echo "equivalence: $(FAST_EQUIV_NETLIST) against the RTL"
	@rm -rf $(FAST_EQUIV_DIR)
	@mkdir -p $(FAST_EQUIV_DIR)/in
	@$(SYNTH) ref --top tbe $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(FAST_EQUIV_DIR)/in/findings.txt -o $(FAST_EQUIV_DIR)/in/ref.v $(FAST_RTL) \
	  > $(FAST_EQUIV_DIR)/ref.log 2>&1 || { cat $(FAST_EQUIV_DIR)/ref.log; exit 1; }
	@python3 tools/drop_port.py tbe $(FAST_EQUIV_NETLIST) $(FAST_EQUIV_DIR)/in/net.v scan_out
	@cp -r $(FAST_SYNTH_DIR)/stages $(FAST_EQUIV_DIR)/in/stages
	@sed -e "s|@LIBERTY@|$(shell echo $(SLOW_LIBS) | sed "s/[^ ]*/'&'/g; s/ /, /g")|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/equiv.yaml > $(FAST_EQUIV_DIR)/job.yaml
	@cd $$(realpath $(FAST_EQUIV_DIR)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out || tail -n 20 eqcheck.out; exit $$status

# The tree stage copies clock gates, and a proof of the final netlist
# against the RTL with free registers finds no relation between them. The
# final netlist is therefore proved against the placed one, with free
# registers, and the placed one against the RTL by fast-equiv.
FAST_EQUIV_PLACED ?= $(FAST_BUILD)/6_place.netlist.v
FAST_EQUIV_FINAL  ?= $(FAST_BUILD)/9_final.netlist.v
FAST_LAYOUT_EQUIV_DIR ?= $(FAST_BUILD)/equiv_layout

fast-equiv-layout: $(FAST_EQUIV_PLACED) $(FAST_EQUIV_FINAL)
	@echo "equivalence: $(FAST_EQUIV_FINAL) against $(FAST_EQUIV_PLACED)"
	@rm -rf $(FAST_LAYOUT_EQUIV_DIR)
	@mkdir -p $(FAST_LAYOUT_EQUIV_DIR)/in
	@python3 tools/drop_port.py tbe $(FAST_EQUIV_PLACED) $(FAST_LAYOUT_EQUIV_DIR)/in/placed.v scan_out
	@python3 tools/drop_port.py tbe $(FAST_EQUIV_FINAL) $(FAST_LAYOUT_EQUIV_DIR)/in/net.v scan_out
	@$(SYNTH) ref --top tbe $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(FAST_LAYOUT_EQUIV_DIR)/findings.txt -o $(FAST_LAYOUT_EQUIV_DIR)/ref.v $(FAST_RTL) \
	  > $(FAST_LAYOUT_EQUIV_DIR)/ref.log 2>&1 || { cat $(FAST_LAYOUT_EQUIV_DIR)/ref.log; exit 1; }
	@cp $(FAST_LAYOUT_EQUIV_DIR)/ref.v.boxes $(FAST_LAYOUT_EQUIV_DIR)/in/ref.v.boxes
	@sed -e "s|@LIBERTY@|$(shell echo $(SLOW_LIBS) | sed "s/[^ ]*/'&'/g; s/ /, /g")|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/equiv_layout.yaml > $(FAST_LAYOUT_EQUIV_DIR)/job.yaml
	@cd $$(realpath $(FAST_LAYOUT_EQUIV_DIR)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out || tail -n 20 eqcheck.out; exit $$status

# The first inverter of the final netlist, the QN inverter behind
# pipe7_wr_opcode[3], turned into a buffer must give a counterexample
# (exit 1). A pass or an undecided proof (exit 2) fails this case.
FAST_EQUIV_BAD_DIR ?= $(FAST_BUILD)/equiv_layout_bad

fast-equiv-layout-bad: $(FAST_EQUIV_PLACED) $(FAST_EQUIV_FINAL)
	@mkdir -p $(FAST_EQUIV_BAD_DIR)
	awk '!done && /^ *INVx[0-9]+_ASAP7_75t_[A-Z]+ / {sub(/INVx[0-9]+_ASAP7_75t_[A-Z]+/, "BUFx2_ASAP7_75t_L"); done = 1} {print}' \
	  $(FAST_EQUIV_FINAL) > $(FAST_EQUIV_BAD_DIR)/inverter_as_buffer.v
	@$(MAKE) --no-print-directory fast-equiv-layout FAST_EQUIV_FINAL=$(FAST_EQUIV_BAD_DIR)/inverter_as_buffer.v \
	  FAST_LAYOUT_EQUIV_DIR=$(FAST_EQUIV_BAD_DIR)/job > $(FAST_EQUIV_BAD_DIR)/equiv.log 2>&1; \
	  grep -h 'Verdict' $(FAST_EQUIV_BAD_DIR)/job/eqcheck.out | cut -c1-120; \
	  grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(FAST_EQUIV_BAD_DIR)/job/eqcheck.out \
	    || { echo "an inverter turned into a buffer gave no counterexample"; exit 1; }

.PHONY: fast-equiv fast-equiv-layout fast-equiv-layout-bad
