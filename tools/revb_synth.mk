# ------------------------------------------------------------------
# revb_synth.mk    revision B's reference netlist
# ------------------------------------------------------------------

# Revision B's RTL with the baseline's synthesis script, libraries and
# constraints, so that registers keep their names. The netlist is the
# reference of sign-off's equivalence check of tbe-revb; no layout is
# built from it.
REVB_SYNTH_DIR ?= $(REVB_BUILD)/synth

$(REVB_SYNTH_DIR)/tbe.v: tools/synth.tcl $(REVB_DESIGN) $(REVB_RTL) $(wildcard constraints/*)
	@mkdir -p $(REVB_SYNTH_DIR)
	@echo "synthesis: $@"
	@$(SYNTH) tools/synth.tcl -out $(REVB_SYNTH_DIR) -threads $(THREADS) \
	  $(addprefix -lib ,$(SLOW_LIBS)) $(addprefix -lef ,$(SYNTH_LEFS)) $(REVB_RTL) \
	  > $(REVB_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(REVB_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(REVB_SYNTH_DIR)/synth.log

revb-synth: $(REVB_SYNTH_DIR)/tbe.v

.PHONY: revb-synth
