# ------------------------------------------------------------------
# router_eco.tcl    router's own commands for the second ECO round
# ------------------------------------------------------------------

# Setup repair alone on extracted wires, rerouted in place
proc repair_setup_on_extracted_wires {rules setup_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -setup_margin $setup_margin -skip_hold -skip_design
}
