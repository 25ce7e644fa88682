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
$(REVB_BUILD)/sources.stamp: $(call flow_stamps,$(DESIGN_RTL) tb/tbe_model.sv tb/tbe_pipe.sv tb/tbe_tb.sv \
    $(REVB_PATCHES) $(REVB_DESIGN))
	@rm -rf $(REVB_BUILD)/next
	@mkdir -p $(REVB_BUILD)/next/rtl $(REVB_BUILD)/next/tb
	@cp $(DESIGN_RTL) $(REVB_BUILD)/next/rtl/
	@cp tb/tbe_model.sv tb/tbe_pipe.sv tb/tbe_tb.sv $(REVB_BUILD)/next/tb/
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
