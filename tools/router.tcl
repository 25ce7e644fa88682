# ------------------------------------------------------------------
# router.tcl    router's own commands behind flow procedures
# ------------------------------------------------------------------

# Crosstalk buffering is left out, since no limit of the block asks for it
proc router_no_noise_repair {} {
  set_signoff_parts -noise_cures 0
}

# Extraction handed straight to the timer
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Slew, capacitance and hold repair on extracted wires, rerouted in place
proc repair_on_extracted_wires {rules slew_margin hold_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin] -hold_margin $hold_margin
}
