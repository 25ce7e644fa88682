# ------------------------------------------------------------------
# common.tcl    procedures shared by the recovery round's steps
# ------------------------------------------------------------------

source eco/common.tcl
source eco3/settings.tcl

# Buffers, inverters, HB cells and clock gates reached from the clock
# ports, up to the register and SRAM clock pins
proc clock_tree_instances {} {
  set block [ord::get_db_block]
  set found [dict create]
  set queue {}
  foreach port {clk_pipe clk_ring} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $found [$inst getName]] || ![regexp {^(BUF|INV|HB|ICG|CKINV)} $master]} {
        continue
      }
      dict set found [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Master and place of every cell, to find the cells that a step changed
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Nets whose pins changed lose their wires before the incremental global
# route, so that it and the detailed route lay them afresh. Nets are
# kept by name, since a repair can remove some.
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

proc touch_changed_cells {before} {
  set block [ord::get_db_block]
  dict for {name state} [cell_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      touch [$iterm getNet]
    }
  }
}

proc take_up_wires {stage} {
  set block [ord::get_db_block]
  set taken 0
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr taken
    }
  }
  puts "$stage: wires of $taken nets taken up"
  set ::touched [dict create]
}

# HB cells that hold repair did not name
proc hb_outside_repair {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match HB* [[$inst getMaster] getName]] && ![regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc report_cell_area {stage} {
  set area [dict create R 0.0 L 0.0 SL 0.0]
  set count [dict create R 0 L 0 SL 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour
    dict incr count $flavour
    dict set area $flavour [expr {[dict get $area $flavour] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set total [tcl::mathop::+ {*}[dict values $area]]
  puts [format "%-8s cell area %.1f um2, %d cells: RVT %d, LVT %d, SLVT %d (%.2f%%), HB outside hold repair %d" \
    $stage $total [tcl::mathop::+ {*}[dict values $count]] [dict get $count R] [dict get $count L] \
    [dict get $count SL] [expr {100.0 * [dict get $count SL] / [tcl::mathop::+ {*}[dict values $count]]}] \
    [llength [hb_outside_repair]]]
}

# Clock arrival of the port registers against the mean of all registers
# of their clock, at both corners
proc report_port_clocks {stage} {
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
      set mean($clock,$corner) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
  }
  foreach {group clock} {pipe* clk_pipe wr_* clk_pipe bus_in_* clk_pipe bus_out_* clk_pipe ring_* clk_ring} {
    foreach direction {input output} {
      set ports [get_ports -quiet -filter "direction == $direction" $group]
      if {![llength $ports]} {
        continue
      }
      if {$direction eq "input"} {
        set ends [get_fanout -from $ports -endpoints_only]
      } else {
        set ends [get_fanin -to $ports -startpoints_only]
      }
      set clock_pins {}
      foreach pin $ends {
        if {[get_property $pin is_port]} {
          continue
        }
        set clock_pin [get_pins -quiet [get_full_name [get_property $pin instance]]/CLK]
        if {[llength $clock_pin]} {
          lappend clock_pins $clock_pin
        }
      }
      set clock_pins [lsort -unique $clock_pins]
      set line [format "%-8s %-9s %-6s %5d registers" $stage $group $direction [llength $clock_pins]]
      foreach corner $::corners {
        set offsets {}
        foreach pin $clock_pins {
          set arrival [mean_arrival $pin $corner]
          if {$arrival ne ""} {
            lappend offsets [expr {$arrival - $mean($clock,$corner)}]
          }
        }
        if {![llength $offsets]} {
          append line "  $corner none"
          continue
        }
        append line [format "  %s %+6.1f to %+6.1f" $corner \
          [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
      }
      puts $line
    }
  }
}
