# ------------------------------------------------------------------
# kit.mk    kit update views, banned cells and their checks
# ------------------------------------------------------------------

ECO_BUILD  := $(BUILD)/eco
ECO_KIT    := $(ECO_BUILD)/kit
ECO_PYTHON ?= python3

# ==================================================================
# Kit update views
# ==================================================================

ECO_KIT_LIBERTY := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*.lib*)
PDK_ROOT        ?= /opt/pdk
ECO_KIT_CDL     := $(foreach flavour,R L SL,$(PDK_ROOT)/asap7/netlist/asap7sc7p5t_28_$(flavour).cdl)
ECO_KIT_LISTS   := banned_cells.txt banned_kinds.txt banned_cells_wide.txt banned_kinds_wide.txt \
                   kit_update_cells.rst

# The lists, the kinds and the datasheet table come from one reading of
# the Liberty files and the transistor netlists. The first two lists
# keep the rule as worded, and the wide ones add the first stages of the
# AO and OA cells.
$(addprefix $(ECO_KIT)/,$(ECO_KIT_LISTS)) &: \
    eco/banned_cells.py flow/kit.tcl flow/corners.tcl $(ECO_KIT_LIBERTY) $(ECO_KIT_CDL)
	@mkdir -p $(ECO_KIT)
	$(ECO_PYTHON) eco/banned_cells.py --platform $(PLATFORM_DIR) $(addprefix --netlist ,$(ECO_KIT_CDL)) \
	  --list $(ECO_KIT)/banned_cells.txt.next --kinds $(ECO_KIT)/banned_kinds.txt.next \
	  --wide-list $(ECO_KIT)/banned_cells_wide.txt.next --wide-kinds $(ECO_KIT)/banned_kinds_wide.txt.next \
	  --rst $(ECO_KIT)/kit_update_cells.rst.next
	for file in $(ECO_KIT_LISTS); do \
	  mv -f $(ECO_KIT)/$$file.next $(ECO_KIT)/$$file; done

$(ECO_KIT)/rcx_raised.rules: eco/raise_rc.py $(PLATFORM_DIR)/rcx_patterns.rules
	@mkdir -p $(@D)
	$(ECO_PYTHON) eco/raise_rc.py rules --input $(PLATFORM_DIR)/rcx_patterns.rules --output $@.next
	mv -f $@.next $@

$(ECO_KIT)/set_rc_raised.tcl: eco/raise_rc.py $(PLATFORM_DIR)/setRC.tcl flow/kit.tcl
	@mkdir -p $(@D)
	$(ECO_PYTHON) eco/raise_rc.py layer-rc --input $(PLATFORM_DIR)/setRC.tcl \
	  --kit-script flow/kit.tcl --output $@.next
	mv -f $@.next $@

eco-kit: $(ECO_KIT)/banned_cells.txt $(ECO_KIT)/rcx_raised.rules $(ECO_KIT)/set_rc_raised.tcl

# ==================================================================
# Datasheet table
# ==================================================================

ECO_KIT_DOC ?= doc/kit_update_cells.rst

eco-kit-doc: $(ECO_KIT)/kit_update_cells.rst
	cp $< $(ECO_KIT_DOC)

# The committed table must be exactly what the script writes from the
# installed kit.
# $(call kit_doc_compare,TABLE)
kit_doc_compare = if ! cmp -s $(ECO_KIT)/kit_update_cells.rst $(1); then \
  diff $(1) $(ECO_KIT)/kit_update_cells.rst | head -n 20; \
  echo "$(1) differs from eco/banned_cells.py's output; run make eco-kit-doc"; exit 1; fi

eco-kit-doc-check: $(ECO_KIT)/kit_update_cells.rst
	@$(call kit_doc_compare,$(ECO_KIT_DOC))
	@echo "kit update table: $(ECO_KIT_DOC) matches the kit"

eco-kit-doc-check-bad: $(ECO_KIT)/kit_update_cells.rst
	@mkdir -p $(ECO_BUILD)/doc
	sed -f tests/cases/kit_update_cells_stale.sed $(ECO_KIT_DOC) > $(ECO_BUILD)/doc/kit_update_cells_stale.rst
	@if ( $(call kit_doc_compare,$(ECO_BUILD)/doc/kit_update_cells_stale.rst) ) > $(ECO_BUILD)/doc/stale.log 2>&1; then \
	  echo "the table check passed a stale table"; exit 1; fi
	@grep -E '^< AOI21x1 +!\(A1\*A2 \+ C\)' $(ECO_BUILD)/doc/stale.log
	@grep -E '^< AO32 \(x1, x2\) +.* allowed$$' $(ECO_BUILD)/doc/stale.log

# ==================================================================
# Banned instances
# ==================================================================

BANNED_NETLIST ?= $(FLOW_BUILD)/9_final.netlist.v
BANNED_BUILD   := $(ECO_BUILD)/banned

# $(call banned_count_run,NETLIST,LOG[,_wide])
banned_count_run = $(ECO_PYTHON) checks/banned_cells.py $(1) \
  --list $(ECO_KIT)/banned_cells$(3).txt --kinds $(ECO_KIT)/banned_kinds$(3).txt > $(2) 2>&1

# The netlist is read as it stands and never rebuilt from here, because
# the default one belongs to the signed-off layout.
banned-count: $(ECO_KIT)/banned_cells.txt $(ECO_KIT)/banned_kinds.txt
	@mkdir -p $(BANNED_BUILD)
	@echo "banned cells: $(BANNED_NETLIST)"
	@$(call banned_count_run,$(BANNED_NETLIST),$(BANNED_BUILD)/$(notdir $(BANNED_NETLIST)).log); \
	  status=$$?; cat $(BANNED_BUILD)/$(notdir $(BANNED_NETLIST)).log; exit $$status

# One OAI211xp5 among cells that the rule keeps must fail alone, and the
# same netlist with an OAI21xp5 in its place must pass.
banned-count-bad: $(ECO_KIT)/banned_cells.txt $(ECO_KIT)/banned_kinds.txt
	@mkdir -p $(BANNED_BUILD)/bad
	@if $(call banned_count_run,tests/cases/banned_cells_one.v,$(BANNED_BUILD)/bad/banned_one.log); then \
	  echo "banned count passed a netlist with a banned cell"; exit 1; fi
	@grep -E '^OAI211xp5_ASAP7_75t_L +three-stack AOI/OAI +1$$' $(BANNED_BUILD)/bad/banned_one.log
	@grep '^BANNED FAIL: 1 banned instances of 1 cells' $(BANNED_BUILD)/bad/banned_one.log
	sed 's/^  OAI211xp5_ASAP7_75t_L /  OAI21xp5_ASAP7_75t_L /' tests/cases/banned_cells_one.v \
	  > $(BANNED_BUILD)/bad/banned_none.v
	@$(call banned_count_run,$(BANNED_BUILD)/bad/banned_none.v,$(BANNED_BUILD)/bad/banned_none.log) \
	  || { cat $(BANNED_BUILD)/bad/banned_none.log; exit 1; }
	@grep '^BANNED PASS' $(BANNED_BUILD)/bad/banned_none.log

# The wider reading, for the second round of the ECO
banned-count-wide: $(ECO_KIT)/banned_cells_wide.txt $(ECO_KIT)/banned_kinds_wide.txt
	@mkdir -p $(BANNED_BUILD)/wide
	@echo "banned cells, wider reading: $(BANNED_NETLIST)"
	@$(call banned_count_run,$(BANNED_NETLIST),$(BANNED_BUILD)/wide/$(notdir $(BANNED_NETLIST)).log,_wide); \
	  status=$$?; cat $(BANNED_BUILD)/wide/$(notdir $(BANNED_NETLIST)).log; exit $$status

# One OA332x1 among cells that both readings keep must fail the wide
# count alone and pass the worded one. No allowed cell has its eight
# inputs, so the passing copy has the instance deleted.
BANNED_WIDE_BAD := $(BANNED_BUILD)/wide/bad

banned-count-wide-bad: $(ECO_KIT)/banned_cells.txt $(ECO_KIT)/banned_kinds.txt \
    $(ECO_KIT)/banned_cells_wide.txt $(ECO_KIT)/banned_kinds_wide.txt
	@mkdir -p $(BANNED_WIDE_BAD)
	@if $(call banned_count_run,tests/cases/banned_cells_wide_one.v,$(BANNED_WIDE_BAD)/banned_one.log,_wide); then \
	  echo "wide banned count passed a netlist with a banned first stage"; exit 1; fi
	@grep -E '^OA332x1_ASAP7_75t_R +three-stack first stage +1$$' $(BANNED_WIDE_BAD)/banned_one.log
	@grep '^BANNED FAIL: 1 banned instances of 1 cells' $(BANNED_WIDE_BAD)/banned_one.log
	@$(call banned_count_run,tests/cases/banned_cells_wide_one.v,$(BANNED_WIDE_BAD)/worded_one.log) \
	  || { cat $(BANNED_WIDE_BAD)/worded_one.log; exit 1; }
	@grep '^BANNED PASS' $(BANNED_WIDE_BAD)/worded_one.log
	sed '/^  OA332x1_ASAP7_75t_R /,/;$$/d' tests/cases/banned_cells_wide_one.v > $(BANNED_WIDE_BAD)/banned_none.v
	@$(call banned_count_run,$(BANNED_WIDE_BAD)/banned_none.v,$(BANNED_WIDE_BAD)/banned_none.log,_wide) \
	  || { cat $(BANNED_WIDE_BAD)/banned_none.log; exit 1; }
	@grep '^BANNED PASS' $(BANNED_WIDE_BAD)/banned_none.log

# ==================================================================
# Raised capacitance on routed nets
# ==================================================================

RC_CHECK_DB    ?= $(FLOW_BUILD)/9_final.odb
RC_CHECK_BUILD := $(ECO_BUILD)/rc_check
RC_RULES_KIT   := $(PLATFORM_DIR)/rcx_patterns.rules

# $(call rc_check_run,RAISED RULES,FOLDER)
rc_check_run = mkdir -p $(2) && $(FLOW_ENV) RC_CHECK_DB=$(RC_CHECK_DB) RC_RULES_BEFORE=$(RC_RULES_KIT) \
  RC_RULES_AFTER=$(1) RC_CHECK_OUT=$(2) $(PNR) eco/rc_check.tcl > $(2)/rc_check.log 2>&1

rc-check: $(ECO_KIT)/rcx_raised.rules eco/rc_check.tcl
	@echo "raised capacitance: $(RC_CHECK_DB)"
	@rm -f $(RC_CHECK_BUILD)/rc_check.rpt
	@$(call rc_check_run,$<,$(RC_CHECK_BUILD)); status=$$?; \
	  if [ -f $(RC_CHECK_BUILD)/rc_check.rpt ]; then cat $(RC_CHECK_BUILD)/rc_check.rpt; \
	  else tail -n 20 $(RC_CHECK_BUILD)/rc_check.log; fi; \
	  if [ $$status -ne 0 ] || ! grep -q '^RC CHECK PASS' $(RC_CHECK_BUILD)/rc_check.log; then \
	    echo "RC CHECK PASS not reached, exit $$status: $(RC_CHECK_BUILD)/rc_check.log"; exit 1; fi

# The installed rules given as raised must fail on every net, and raised
# rules with M6 taken back must fail on the net that runs on M6.
rc-check-bad: $(ECO_KIT)/rcx_raised.rules eco/rc_check.tcl
	@if ( $(call rc_check_run,$(RC_RULES_KIT),$(RC_CHECK_BUILD)/unraised) ); then \
	  echo "RC check passed the installed rules as raised"; exit 1; fi
	@grep -E '^RC CHECK FAIL: ([0-9]+) of \1 nets' $(RC_CHECK_BUILD)/unraised/rc_check.log
	awk -f tests/cases/rcx_m6_unraised.awk $< > $(RC_CHECK_BUILD)/rcx_m6_unraised.rules
	@if ( $(call rc_check_run,$(RC_CHECK_BUILD)/rcx_m6_unraised.rules,$(RC_CHECK_BUILD)/m6_unraised) ); then \
	  echo "RC check passed rules with M6 not raised"; exit 1; fi
	@grep -E '^[^ ]+ +longest on M6 .* FAIL$$' $(RC_CHECK_BUILD)/m6_unraised/rc_check.log
	@grep '^RC CHECK FAIL' $(RC_CHECK_BUILD)/m6_unraised/rc_check.log

.PHONY: eco-kit eco-kit-doc eco-kit-doc-check eco-kit-doc-check-bad banned-count banned-count-bad \
  banned-count-wide banned-count-wide-bad rc-check rc-check-bad
