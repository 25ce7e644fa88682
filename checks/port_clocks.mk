# ------------------------------------------------------------------
# port_clocks.mk    clock arrival at the port registers
# ------------------------------------------------------------------

PORT_CLOCK_DB    ?= $(BUILD)/eco3/eco_final.odb
PORT_CLOCK_SPEF  ?= $(BUILD)/eco3/tbe_eco.spef
# The sign-off clocks check allows the larger of 5% of the period and
# 30 ps (47 ps on clk_pipe), so the specification's 25 ps is the bar here.
PORT_CLOCK_LIMIT ?= 25
PORT_CLOCK_BUILD ?= $(BUILD)/checks/port_clocks

# Each corner is timed in a session of its own, and both must give their
# own PASS line with exit code 0.
# $(call port_clocks_run,DATABASE,SPEF,LIMIT,FOLDER)
port_clocks_run = mkdir -p $(4); failed=""; \
  for corner in slow fast; do \
    log=$(4)/port_clocks_$$corner.log; \
    $(FLOW_ENV) PORT_CLOCK_CORNER=$$corner PORT_CLOCK_DB=$(1) PORT_CLOCK_SPEF=$(2) PORT_CLOCK_LIMIT=$(3) \
      timeout $(CHECK_TIMEOUT) $(PNR) checks/port_clocks.tcl > $$log 2>&1; status=$$?; \
    grep -E '^(corner|slow|fast|FAIL|PORT CLOCKS)' $$log; \
    if [ $$status -ne 0 ] || ! grep -q "^PORT CLOCKS $$corner PASS" $$log; then \
      echo "$$corner: exit $$status, see $$log"; failed="$$failed $$corner"; fi; \
  done; \
  if [ -n "$$failed" ]; then echo "PORT CLOCKS FAIL:$$failed failed, limit $(3) ps"; exit 1; fi; \
  echo "PORT CLOCKS PASS: slow and fast within $(3) ps"

# ==================================================================
# Check
# ==================================================================

# The database and SPEF are not prerequisites, so that the check never
# starts a layout build. Either one missing fails the check.
port-clocks: checks/port_clocks.tcl
	@echo "port clocks: $(PORT_CLOCK_DB) with $(PORT_CLOCK_SPEF)"
	@$(call port_clocks_run,$(PORT_CLOCK_DB),$(PORT_CLOCK_SPEF),$(PORT_CLOCK_LIMIT),$(PORT_CLOCK_BUILD))

# ==================================================================
# Bad case
# ==================================================================

# Round 2's port registers lie within 18.4 ps of the mean at SS and
# 10.0 ps at FF. A limit of 5 ps must fail with the bus capture
# register of bus_in_ctrl[31] named at SS, and the 25 ps limit must pass.
# It needs round 2's routed database, so it runs outside CI.
PORT_CLOCK_BAD_DB   := $(BUILD)/eco2/eco_final.odb
PORT_CLOCK_BAD_SPEF := $(BUILD)/eco2/tbe_eco.spef

port-clocks-bad: checks/port_clocks.tcl
	@if ( $(call port_clocks_run,$(PORT_CLOCK_BAD_DB),$(PORT_CLOCK_BAD_SPEF),5,$(PORT_CLOCK_BUILD)/bad/limit_5) ) > /dev/null 2>&1; then \
	  echo "port clock check passed round 2 with a limit of 5 ps"; exit 1; fi
	@grep -Fx 'FAIL  bus_in_* input slow: u_bus.stage_ctrl[31]$$_DFF_P_ at -9.6 ps, 50 of 544 registers beyond 5 ps' \
	  $(PORT_CLOCK_BUILD)/bad/limit_5/port_clocks_slow.log
	@grep '^PORT CLOCKS slow FAIL' $(PORT_CLOCK_BUILD)/bad/limit_5/port_clocks_slow.log
	@$(call port_clocks_run,$(PORT_CLOCK_BAD_DB),$(PORT_CLOCK_BAD_SPEF),25,$(PORT_CLOCK_BUILD)/bad/limit_25)

.PHONY: port-clocks port-clocks-bad
