# ------------------------------------------------------------------
# corners.tcl    corners, clock arrivals and reports of later stages
# ------------------------------------------------------------------

# Kit libraries of one corner (SS, TT or FF) in the flavours of the flow.
# The SRAM has its typical view only, at every corner, and stays last
# because it is in ns and pF.
proc corner_libraries {code} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    lappend libs \
      $::lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  lappend libs $::lib_dir/fakeram_256x128.lib
  return $libs
}

set fast_libs [corner_libraries FF]

set corners {slow fast}

# ------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------

proc load_corners {odb} {
  define_corners {*}$::corners
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $odb
  read_sdc $::env(FUNC_SDC)
  set_kit_parasitics
}

# The tree is built, so port budgets count from the mean arrival at the
# registers, which only a second reading of the constraints picks up.
proc read_sdc_after_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------

# scan_en is held by case analysis in both modes, which hides the slew of
# its buffer tree from the timer. Its limits are repaired and counted
# with the case analysis lifted for that step alone.
proc with_scan_enable_free {body} {
  unset_case_analysis [get_ports scan_en]
  uplevel 1 $body
  set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------

# Mean of the early and late rising arrival at a pin, or an empty string
proc mean_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Register clock pins of one clock, macros and clock gates left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_property $pin instance] liberty_cell]
    if {[regexp {^(ICG|fakeram)} [get_property $cell name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Mean arrival at the registers of one lane
proc lane_latency {lane corner} {
  set arrivals {}
  foreach pin [register_clock_pins clk_pipe] {
    if {[string match "u_lane$lane.*" [get_full_name $pin]]} {
      lappend arrivals [mean_arrival $pin $corner]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

proc report_corners {stage} {
  foreach corner $::corners {
    puts [format "%-8s %-4s  setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %9.1f" \
      $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# Spread of the register arrivals of each clock about their mean
proc report_clock_spread {stage} {
  foreach clock {clk_pipe clk_ring} {
    set pins [register_clock_pins $clock]
    foreach corner $::corners {
      set arrivals {}
      foreach pin $pins {
        set arrival [mean_arrival $pin $corner]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set early [tcl::mathfunc::min {*}$arrivals]
      set late  [tcl::mathfunc::max {*}$arrivals]
      puts [format "%-8s %-4s  %-8s %5d registers  latency %6.1f  spread %+6.1f %+6.1f" \
        $stage $corner $clock [llength $arrivals] $mean \
        [expr {$early - $mean}] [expr {$late - $mean}]]
    }
  }
}

# Lead of each SRAM clock pin on its lane's registers
proc report_sram_clocks {stage} {
  foreach corner $::corners {
    for {set lane 0} {$lane < 8} {incr lane} {
      set pin [get_pins u_lane$lane.u_sram.u_ram/clk]
      set registers [lane_latency $lane $corner]
      set sram [mean_arrival $pin $corner]
      puts [format "%-8s %-4s  lane %d  registers %6.1f  SRAM %6.1f  lead %5.1f  slew %5.1f" \
        $stage $corner $lane $registers $sram [expr {$registers - $sram}] \
        [get_property $pin slew_max]]
    }
  }
}

proc report_limits {stage} {
  with_scan_enable_free {
    foreach kind {max_slew max_capacitance max_fanout} {
      puts [format "%-8s %-16s %d violations" $stage $kind [sta::${kind}_violation_count]]
    }
    report_check_types -max_slew -max_capacitance -violators -digits 1
  }
  report_design_area
}
