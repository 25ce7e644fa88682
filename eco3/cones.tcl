# ------------------------------------------------------------------
# cones.tcl    cones of the rebuilt cells cut out for synthesis
# ------------------------------------------------------------------

source eco3/common.tcl

load_eco_stage $::env(ECO_START)
set block [ord::get_db_block]
set cone_dir $::env(CONE_DIR)
file mkdir $cone_dir

time_on_raised_wires start

# ==================================================================
# Fixed ends
# ==================================================================

# Registers, clock gates, SRAMs, ports and the frozen bus flip-flops end
# every cone. Buffers and HB cells stay too, since the buffering step
# replaces them by load, and so do tie, tap and fill cells and every cell
# of the clock trees. XOR, XNOR, majority and adder cells stay as well:
# the kit update did not grow them, and with the ECC trees remapped the
# sign-off comparison of the final netlist with the synthesized one left
# 7,691 registers undecided.
set fixed_masters {^(SDF|DFF|ICG|DHL|DLL|ASYNC|BUF|HB|TIE|TAPCELL|FILLER|DECAP|XOR|XNOR|MAJ|FA|HA)}

set clock_cells [clock_tree_instances]

# Reset gates stay too. A remapped cone may take the synchronous reset
# into logic that also reads the register's other inputs, which holds in
# two states but leaves the register unknown after reset in a four-state
# simulation. Every logic cell that reads the output of a reset
# synchronizer, through its buffers and inverters, is therefore kept.
proc reset_gates {} {
  set block [ord::get_db_block]
  set gates [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_reset_(pipe|ring)\.reset\$} [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  if {[llength $queue] != 2} {
    error "found [llength $queue] reset synchronizer outputs, not 2"
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG)} $master] || [[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        dict set gates [$inst getName] 1
      }
    }
  }
  return $gates
}
set reset_cells [reset_gates]
puts "cones: [dict size $reset_cells] reset gates kept"

proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp $::fixed_masters [$master getName]]} {
    return 0
  }
  if {[$inst getPlacementStatus] eq "FIRM" || [dict exists $::clock_cells [$inst getName]]
      || [dict exists $::reset_cells [$inst getName]]} {
    return 0
  }
  return 1
}

# ==================================================================
# Cones
# ==================================================================

# Rebuilt cells of the second round carry the suffix _wide_<n>. A cone is
# the fan-in of an end that one of them reaches, so the walk runs forward
# to the ends and then back from them through logic cells alone.
set logic [dict create]
set seeds {}
foreach inst [$block getInsts] {
  if {[is_logic $inst]} {
    dict set logic [$inst getName] $inst
    if {[regexp {_wide_[0-9]+$} [$inst getName]]} {
      lappend seeds $inst
    }
  }
}
puts "cones: [llength $seeds] rebuilt cells among [dict size $logic] logic cells"

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set end_nets [dict create]
set seen [dict create]
set queue {}
foreach inst $seeds {
  dict set seen [$inst getName] 1
  lappend queue $inst
}
while {[llength $queue]} {
  set inst [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach net [output_nets $inst] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $logic [$load getName]]} {
        if {![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] 1
          lappend queue $load
        }
      } else {
        dict set end_nets [$net getName] $net
      }
    }
    if {[llength [$net getBTerms]]} {
      dict set end_nets [$net getName] $net
    }
  }
}

set cone [dict create]
set queue {}
dict for {name net} $end_nets {
  set driver [net_driver $net]
  if {$driver ne "" && [dict exists $logic [$driver getName]] && ![dict exists $cone [$driver getName]]} {
    dict set cone [$driver getName] $driver
    lappend queue $driver
  }
}
while {[llength $queue]} {
  set inst [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach net [input_nets $inst] {
    set driver [net_driver $net]
    if {$driver ne "" && [dict exists $logic [$driver getName]] && ![dict exists $cone [$driver getName]]} {
      dict set cone [$driver getName] $driver
      lappend queue $driver
    }
  }
}

# ==================================================================
# Borders
# ==================================================================

set inputs  [dict create]
set outputs [dict create]
set inner   [dict create]
dict for {name inst} $cone {
  foreach net [input_nets $inst] {
    set driver [net_driver $net]
    if {$driver eq "" || ![dict exists $cone [$driver getName]]} {
      dict set inputs [$net getName] $net
    }
  }
  foreach net [output_nets $inst] {
    set outside [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $cone [[$iterm getInst] getName]]} {
        set outside 1
        break
      }
    }
    if {$outside} {
      dict set outputs [$net getName] $net
    } else {
      dict set inner [$net getName] $net
    }
  }
}
set area 0
dict for {name inst} $cone {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "cones: %d cells, %.1f um2, %d inputs, %d outputs, %d inner nets" \
  [dict size $cone] [expr {double($area) / $dbu / $dbu}] \
  [dict size $inputs] [dict size $outputs] [dict size $inner]]

# ==================================================================
# Budgets
# ==================================================================

# Each border net is timed at SS on the raised extraction, at its
# driver's output. An input is given its round-2 arrival. An output may
# come as late as its round-2 arrival plus the slack it had above the
# reserve, so that the ends that were near the floor keep their timing.

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set bterms [$net getBTerms]
  if {![llength $bterms]} {
    return ""
  }
  return [get_ports [[lindex $bterms 0] getName]]
}

proc finite {value} {
  return [expr {$value ne "" && [string is double -strict $value] && abs($value) < 1e6}]
}

proc driver_timing {net} {
  set pin [driver_pin $net]
  if {$pin eq ""} {
    return {}
  }
  set late ""
  foreach edge {rise fall} {
    set arrival [sta::pin_property $pin arrival_max_$edge]
    if {[finite $arrival]} {
      set late [expr {$late eq "" ? $arrival : max($late, $arrival)}]
    }
  }
  if {$late eq ""} {
    return {}
  }
  set slack [get_property $pin slack_max]
  if {![finite $slack]} {
    set slack 1e6
  }
  return [list $late $slack]
}

# Port names of the cone module; the map gives the block's net of each.
set port_map [open $cone_dir/ports.txt w]
set port_name [dict create]
set index 0
foreach {kind nets} [list input $inputs output $outputs] {
  dict for {name net} $nets {
    set port [expr {$kind eq "input" ? "cone_in_$index" : "cone_out_$index"}]
    dict set port_name $name $port
    puts $port_map "$port $kind [list $name]"
    incr index
  }
}
close $port_map

set period [get_property [get_clocks clk_pipe] period]
set sdc [open $cone_dir/budgets.sdc w]
puts $sdc "create_clock -name budget -period $period"
set timed 0
foreach {kind nets} [list input $inputs output $outputs] {
  dict for {name net} $nets {
    set timing [driver_timing $net]
    if {![llength $timing]} {
      continue
    }
    lassign $timing arrival slack
    incr timed
    set port [dict get $port_name $name]
    if {$kind eq "input"} {
      puts $sdc [format "set_input_delay  -clock budget %.1f \[get_ports %s\]" $arrival $port]
    } else {
      set required [expr {$arrival + max(0.0, min($slack, $period) - $cone_reserve)}]
      puts $sdc [format "set_output_delay -clock budget %.1f \[get_ports %s\]" [expr {$period - $required}] $port]
    }
  }
}
close $sdc
puts "cones: $timed of [expr {[dict size $inputs] + [dict size $outputs]}] border nets timed"

# ==================================================================
# Cone netlist
# ==================================================================

proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    return $name
  }
  return "\\$name "
}

set verilog [open $cone_dir/cones.v w]
set cell_list [open $cone_dir/cells.txt w]
set ports [dict values $port_name]
puts $verilog "module tbe_cones ([join $ports {, }]);"
dict for {name net} $inputs {
  puts $verilog "  input [dict get $port_name $name];"
}
dict for {name net} $outputs {
  puts $verilog "  output [dict get $port_name $name];"
}
set wire_name [dict create]
set wire_index 0
dict for {name net} $inner {
  dict set wire_name $name cone_net_$wire_index
  puts $verilog "  wire cone_net_$wire_index;"
  incr wire_index
}
dict for {name inst} $cone {
  puts $cell_list $name
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net_name [[$iterm getNet] getName]
    if {[dict exists $port_name $net_name]} {
      set signal [dict get $port_name $net_name]
    } elseif {[dict exists $wire_name $net_name]} {
      set signal [dict get $wire_name $net_name]
    } else {
      error "net $net_name of $name is neither a border nor inside the cone"
    }
    lappend connections ".[[$iterm getMTerm] getName]($signal)"
  }
  # Synthesis keeps a cell whose master it may not map to, so every cell
  # is written in its RVT flavour, which has the same function.
  regsub {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] {_ASAP7_75t_R} master
  puts $verilog "  $master [verilog_name $name] ([join $connections {, }]);"
}
puts $verilog "endmodule"
close $verilog
close $cell_list
