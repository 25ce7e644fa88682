# ------------------------------------------------------------------
# revb.mk    equivalence of revision B's final netlist
# ------------------------------------------------------------------

REVB_EQUIV_TIMEOUT ?= 1500

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with inputs in in/. The netlist is
# the copy with used spare flops renamed to their registers, and the hints
# are those of the synthesis of the RTL proved against.
# $(call revb_equiv_run,RTL FILES,STAGES,FOLDER,JOB)
revb_equiv_run = rm -rf $(3) && mkdir -p $(3)/in && \
  $(SYNTH) ref --top tbe $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
    --findings $(3)/in/findings.txt -o $(3)/in/ref.v $(1) > $(3)/ref.log 2>&1 \
    || { cat $(3)/ref.log; exit 1; }; \
  python3 tools/drop_port.py tbe $(REVB_EQUIV_NETLIST) $(3)/in/net.v scan_out || exit 1; \
  cp -r $(2) $(3)/in/stages || exit 1; \
  sed -e "s|@LIBERTY@|$(shell echo $(SLOW_LIBS) | sed "s/[^ ]*/'&'/g; s/ /, /g")|" \
      -e "s|@THREADS@|$(THREADS)|" $(4) > $(3)/job.yaml; \
  ( cd $$(realpath $(3)) && timeout $(REVB_EQUIV_TIMEOUT) $(EQUIV) --config job.yaml > eqcheck.out 2>&1 ); \
  status=$$?; grep -h 'Verdict' $(3)/eqcheck.out | cut -c1-160 || tail -n 20 $(3)/eqcheck.out

# Revision B's final netlist against revision B's RTL must pass, both
# from reset, as the proof against revision A's RTL runs, and from any
# power-up with the job of the released levels.
revb-equiv: revb-equiv-netlist revb-sources
	@echo "equivalence: $(REVB_NETLIST) against revision B's RTL"
	@$(call revb_require,$(REVB_SYNTH_DIR)/stages/hints.lec)
	@$(call revb_equiv_run,$(REVB_RTL),$(REVB_SYNTH_DIR)/stages,$(REVB_EQUIV_BUILD)/rev_b,tools/equiv_revb.yaml); \
	  [ $$status -eq 0 ] || exit $$status; \
	  $(call revb_equiv_run,$(REVB_RTL),$(REVB_SYNTH_DIR)/stages,$(REVB_EQUIV_BUILD)/rev_b_any_start,tools/equiv.yaml); \
	  exit $$status

# The same netlist against revision A's RTL must end in a counterexample
# (exit 1). A pass or an undecided proof (exit 2) fails the target.
# Without the named resets, the mirror of this proof (release 1.3's
# netlist against revision B's RTL) found no trace to a port and ended
# undecided (exit 2) after 15 minutes, so the job names them.
revb-equiv-rev-a: revb-equiv-netlist
	@echo "equivalence: $(REVB_NETLIST) against revision A's RTL, which must fail"
	@$(call revb_require,$(SYNTH_DIR)/stages/hints.lec)
	@$(call revb_equiv_run,$(DESIGN_RTL),$(SYNTH_DIR)/stages,$(REVB_EQUIV_BUILD)/rev_a,tools/equiv_revb.yaml); \
	  if [ $$status -ne 1 ] || ! grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(REVB_EQUIV_BUILD)/rev_a/eqcheck.out; then \
	    echo "the proof against revision A's RTL gave exit $$status, not a counterexample"; exit 1; fi

.PHONY: revb-equiv revb-equiv-rev-a
