# ------------------------------------------------------------------
# common.tcl    kit update views shared by the ECO steps
# ------------------------------------------------------------------

source flow/kit.tcl
source flow/settings.tcl
source flow/corners.tcl

set eco_build $::env(ECO_BUILD)
set eco_kit   $::env(ECO_KIT)
set raised_rules $eco_kit/rcx_raised.rules

proc banned_cells {} {
  set names {}
  set list_file [open $::eco_kit/banned_cells.txt]
  foreach line [split [read $list_file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lappend names [lindex $line 0]
  }
  close $list_file
  if {[llength $names] == 0} {
    error "no banned cell is listed in $::eco_kit/banned_cells.txt"
  }
  return $names
}

# Loads a step's database at both corners with the updated kit: raised
# wire capacitance for estimates and extraction, banned cells barred
proc load_eco_stage {odb} {
  load_corners $odb
  source $::eco_kit/set_rc_raised.tcl
  read_sdc_after_tree
  set_flow_dont_use
  set_dont_use [banned_cells]
  router_no_noise_repair
  set_dont_touch [frozen_instances]
}

# SRAMs, bus flip-flops and their QN inverters keep place and master
proc frozen_instances {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {[[$inst getMaster] isBlock] || ($status eq "FIRM" && ![string match TAPCELL* [[$inst getMaster] getName]])} {
      lappend names [$inst getName]
    }
  }
  return [get_cells $names]
}

proc time_on_raised_wires {stage} {
  extract_for_timing $::raised_rules
  read_sdc_after_tree
  report_corners $stage
}

proc count_banned {stage} {
  set banned [banned_cells]
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $banned} {
      dict incr counts $master
    }
  }
  set total 0
  dict for {master count} $counts {
    puts [format "%-8s banned %-28s %6d" $stage $master $count]
    incr total $count
  }
  puts [format "%-8s banned instances %d" $stage $total]
  return $total
}
