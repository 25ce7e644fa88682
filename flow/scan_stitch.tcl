# ------------------------------------------------------------------
# scan_stitch.tcl    first placement and scan chains by location
# ------------------------------------------------------------------

source flow/kit.tcl
source flow/settings.tcl

load_stage $flow_build/4_scan.odb
set_flow_dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------

global_placement -density $place_density

# ------------------------------------------------------------------
# Clock of each scan flop
# ------------------------------------------------------------------

# Walks from a clock pin back through clock gates and single-input cells
# to the port that feeds it.
proc clock_port {net} {
  set start [$net getName]
  if {[info exists ::clock_of_net($start)]} {
    return $::clock_of_net($start)
  }
  set port ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  set ::clock_of_net($start) $port
  return $port
}

# Clock gate that drives a clock net directly, or an empty string
proc clock_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set pipe_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [clock_port $clock_net]
  lassign [$inst getLocation] x y
  set entry [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [clock_gate $clock_net]]
  switch $clock {
    clk_pipe { lappend pipe_flops $entry }
    clk_ring { lappend ring_flops $entry }
    default  { error "scan flop [$inst getName] is clocked from '$clock'" }
  }
}
puts "scan: [llength $pipe_flops] flops on clk_pipe, [llength $ring_flops] on clk_ring"

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------

# A hop between registers under different clock gates sees the skew
# between the gated branches, and most such hops took hold buffers, while
# hops under one gate took almost none. Each clock gate's registers in a
# half band are therefore visited in one run, the runs ordered by their
# mean position. Ungated registers share the tree's leaves by location,
# so each of them stands alone at its own place.
proc gate_runs {flops direction} {
  set runs {}
  set groups [dict create]
  foreach entry $flops {
    set gate [lindex $entry 3]
    if {$gate eq ""} {
      lappend runs [list [lindex $entry 1] [list $entry]]
    } else {
      dict lappend groups $gate $entry
    }
  }
  dict for {gate members} $groups {
    set sum 0.0
    foreach entry $members {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    lappend runs [list [expr {$sum / [llength $members]}] [lsort -real -$direction -index 1 $members]]
  }
  set order {}
  foreach run [lsort -real -$direction -index 0 $runs] {
    lappend order {*}[lindex $run 1]
  }
  return $order
}

# Pipe chains are bands of equal length from south to north. Each starts
# at the east edge, runs west along the upper half of its band and comes
# back east along the lower half, where the scan ports are.
set pipe_chains [expr {$scan_chains - 1}]
set by_height [lsort -real -index 2 $pipe_flops]
set total [llength $by_height]
for {set chain 0} {$chain < $pipe_chains} {incr chain} {
  set first [expr {$chain * $total / $pipe_chains}]
  set last  [expr {($chain + 1) * $total / $pipe_chains - 1}]
  set band  [lrange $by_height $first $last]
  set half  [expr {[llength $band] / 2}]
  set lower [gate_runs [lrange $band 0 [expr {$half - 1}]] increasing]
  set upper [gate_runs [lrange $band $half end] decreasing]
  set order($chain) [concat $upper $lower]
}

# The ring chain is short: nearest neighbour from its scan input
set scan_in_box [[lindex [[$block findBTerm "scan_in\[$ring_chain\]"] getBPins] 0] getBBox]
set x [expr {[$scan_in_box xMin] / double($dbu)}]
set y [expr {[$scan_in_box yMin] / double($dbu)}]
set remaining $ring_flops
set order($ring_chain) {}
while {[llength $remaining] > 0} {
  set best 0
  set best_distance 1e12
  set index 0
  foreach entry $remaining {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  set entry [lindex $remaining $best]
  lappend order($ring_chain) $entry
  set remaining [lreplace $remaining $best $best]
  lassign $entry inst x y
}

# Registers that take no reset, by path pattern
set unreset_patterns {}
set list_file [open $unreset_register_list]
foreach line [split [read $list_file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lappend unreset_patterns [lindex $line 0]
}
close $list_file

proc takes_reset {name} {
  set base [string map {\\ {}} $name]
  regsub {\$.*$} $base {} base
  regsub {\[[0-9]+\]$} $base {} base
  foreach pattern $::unreset_patterns {
    if {[string match $pattern $base]} {
      return 0
    }
  }
  return 1
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port. It ends on a register with a reset, so that
# scan_out is known in functional mode once the reset has acted.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops $order($chain)
  if {[llength $flops] == 0} {
    error "scan chain $chain is empty"
  }
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $flops $index 0] getName]
    if {![regexp $synchronizer_first_stages $name] && [takes_reset $name]} {
      break
    }
  }
  if {$index < 0} {
    error "scan chain $chain holds no register that can end it"
  }
  set order($chain) [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

proc output_net {inst name} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach entry $order($chain) {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst "scan_chain${chain}_$position"]
    incr position
  }

  # The port's own net keeps only a tie cell once the port moves off it.
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $previous
}

# ------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------

# SDFH has only QN, so each stage inverts. The last column gives the
# number of inversions between scan_in and the flop's content.
set chain_file [open $flow_build/scan_chains.txt w]
puts $chain_file [format "# %-5s %-8s %6s  %-12s %-12s" chain clock length input output]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set clock [expr {$chain == $ring_chain ? "clk_ring" : "clk_pipe"}]
  puts $chain_file [format "chain %-5d %-8s %6d  %-12s %-12s" $chain $clock \
    [llength $order($chain)] "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $chain_file ""
  set position 0
  foreach entry $order($chain) {
    puts $chain_file [format "%2d %6d %s %d" $chain $position [[lindex $entry 0] getName] [expr {$position % 2}]]
    incr position
  }
}
close $chain_file

write_db $flow_build/5_stitch.odb
