# ------------------------------------------------------------------
# tools.mk    tool commands used by the flow
# ------------------------------------------------------------------

# Layout
PNR    = laypnr -no_splash -no_init -exit -threads $(THREADS)

# The router's own commands, behind procedures that the layout scripts call;
# the second file serves the ECO's second round alone.
ROUTER_ENV = ROUTER_PROCS=tools/router.tcl ROUTER_ECO_PROCS=tools/router_eco.tcl

# Synthesis
SYNTH  = gatesyn

# Simulation
SIM    = poppy

# Four-state simulation of a bench: $(call simulate,TOP,FILES,LIBRARY FILES,DEFINES,INCLUDE DIRS,PLUSARGS)
# Library files only give modules, and a netlist runs without its cells' specify blocks.
simulate = $(SIM) sim --threads $(THREADS) --seed 1 -nospecify --top $(1) \
             $(2) $(addprefix -v ,$(3)) $(addprefix +define+,$(4)) $(addprefix -I ,$(5)) $(6)

# Equivalence
EQUIV  = eqcheck

# ==================================================================
# Kit views
# ==================================================================

FLOW_HOME     ?= /opt/orfs/flow
ASAP7_DIR     := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM

# Threshold flavours that synthesis may mix
SYNTH_VT      ?= L R SL

# Slow corner; the SRAM's view is in ns and pF, so it stays last.
SLOW_LIBS := $(foreach vt,$(SYNTH_VT), \
               $(foreach family,AO INVBUF OA SIMPLE, \
                 $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)VT_SS_nldm_2*.lib.gz)) \
               $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
             $(ASAP7_LIB_DIR)/fakeram_256x128.lib

SYNTH_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,$(SYNTH_VT),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(ASAP7_DIR)/lef/fakeram_256x128.lef

DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# ==================================================================
# Synthesis
# ==================================================================

SYNTH_DIR   ?= $(BUILD)/synth
SYNTH_WORDS ?=

synth: $(SYNTH_DIR)/tbe.v

$(SYNTH_DIR)/tbe.v: tools/synth.tcl design.json $(DESIGN_RTL) $(wildcard constraints/*)
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(SYNTH_DIR)/tbe.v $(SYNTH_WORDS)"
	@$(SYNTH) tools/synth.tcl -out $(SYNTH_DIR) -threads $(THREADS) $(SYNTH_WORDS) \
	  $(addprefix -lib ,$(SLOW_LIBS)) $(addprefix -lef ,$(SYNTH_LEFS)) $(DESIGN_RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# ==================================================================
# Equivalence
# ==================================================================

# The equivalence checker refuses paths through symbolic links and inputs
# in its own folder, so it runs in the real folder with inputs in in/.
EQUIV_NETLIST ?= $(SYNTH_DIR)/tbe.v
EQUIV_DIR     ?= $(BUILD)/equiv

equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/tbe.v
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@$(SYNTH) ref --top tbe $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(DESIGN_RTL) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	@python3 tools/drop_port.py tbe $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@sed -e "s|@LIBERTY@|$(shell echo $(SLOW_LIBS) | sed "s/[^ ]*/'&'/g; s/ /, /g")|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	@cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out || tail -n 20 eqcheck.out; exit $$status

# Netlist of a layout stage, for the equivalence checker
%.netlist.v: %.odb tools/placed_netlist.tcl
	@LAYOUT_DB=$< LAYOUT_NETLIST=$@ $(PNR) tools/placed_netlist.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }

.PHONY: synth equiv
