# ------------------------------------------------------------------
# router_fast.tcl    router's own commands for the 1.25 GHz grade
# ------------------------------------------------------------------

# Slew, capacitance and setup repair on extracted wires, rerouted in
# place, with no hold repair
proc repair_limits_on_extracted_wires {rules slew_margin setup_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin] -setup_margin $setup_margin -skip_hold
}

# Hold repair alone on extracted wires, rerouted in place
proc repair_hold_on_extracted_wires {rules hold_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -hold_margin $hold_margin -skip_design
}
