# ------------------------------------------------------------------
# handoff.tcl    abstract, netlist, parasitics and timing views
# ------------------------------------------------------------------

source flow/kit.tcl
source flow/settings.tcl
source flow/corners.tcl

set handoff_dir    $::env(HANDOFF_DIR)
set handoff_source $::env(HANDOFF_SOURCE)
set handoff_rules  $::env(HANDOFF_RULES)
set handoff_part   $::env(HANDOFF_PART)
file mkdir $handoff_dir

# ==================================================================
# Timing model of one corner
# ==================================================================

# Each corner is written in a session of its own (ss, tt or ff). With
# several corners loaded, the fast model takes the slow clock-to-output
# and hides hold misses at the top.
if {$handoff_part ne "views"} {
  foreach lib [corner_libraries [string toupper $handoff_part]] {
    read_liberty $lib
  }
  read_db $handoff_source

  # The model counts the driving cell of the clock port into every arc,
  # so it is timed from a copy of the constraints without one.
  set model_dir $handoff_dir/model_sdc
  file mkdir $model_dir
  set sdc_dir [file dirname $::env(FUNC_SDC)]
  foreach name [list [file tail $::env(FUNC_SDC)] tbe_common.tcl] {
    set source [open $sdc_dir/$name]
    set text [read $source]
    close $source
    set copy [open $model_dir/$name w]
    puts -nonewline $copy [regsub -all -line {^set_driving_cell .*$} $text {}]
    close $copy
  }
  set ::clock_tree_built 1
  read_sdc $model_dir/[file tail $::env(FUNC_SDC)]
  set_propagated_clock [all_clocks]

  extract_for_timing $handoff_rules
  read_sdc $model_dir/[file tail $::env(FUNC_SDC)]
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_timing_model -library_name tbe_$handoff_part $handoff_dir/tbe_$handoff_part.lib

# ==================================================================
# Abstract, netlist, parasitics and constraints
# ==================================================================

} else {
  read_kit_libraries
  read_db $handoff_source

  write_abstract_lef -bloat_occupied_layers $handoff_dir/tbe.lef
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $handoff_dir/tbe.v

  # Constraints as applied to the final layout, with the port budgets
  # resolved against its own clock arrivals
  set ::clock_tree_built 1
  foreach {mode sdc} [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] {
    read_sdc -mode $mode $sdc
    write_sdc -mode $mode $handoff_dir/tbe_$mode.sdc
  }
}
