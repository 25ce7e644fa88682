# ------------------------------------------------------------------
# rc_check.tcl    raised wire capacitance seen on routed nets
# ------------------------------------------------------------------

source flow/kit.tcl

set database    $::env(RC_CHECK_DB)
set rules_kit   $::env(RC_RULES_BEFORE)
set rules_eco   $::env(RC_RULES_AFTER)
set out_dir     $::env(RC_CHECK_OUT)
set named_nets  [expr {[info exists ::env(RC_CHECK_NETS)] ? $::env(RC_CHECK_NETS) : ""}]

# Every wire term of the rules rises by exactly the factor, and the
# extraction adds no via or pin capacitance of its own, so a net's
# extracted capacitance must follow to within the rounding of six digits.
# The band still fails a net with 1% of its capacitance on a layer that
# was left out.
set factor      1.10
set tolerance   0.001

# Share of a net's wire that makes a layer its own
set layer_share 0.8

file mkdir $out_dir
foreach rules [list $rules_kit $rules_eco] {
  if {![file readable $rules]} {
    puts "RC CHECK FAIL: rules $rules cannot be read"
    exit 1
  }
}

read_kit_libraries
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Nets
# ==================================================================

# Wire length of a net on each routing layer, in um
proc layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer  [[$shape getTechLayer] getName]
    set length [expr {max([$shape getDX], [$shape getDY]) / double($::dbu)}]
    if {[dict exists $lengths $layer]} {
      set length [expr {[dict get $lengths $layer] + $length}]
    }
    dict set lengths $layer $length
  }
  return $lengths
}

proc total_length {lengths} {
  set total 0.0
  dict for {layer length} $lengths {
    set total [expr {$total + $length}]
  }
  return $total
}

set lengths_of {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set lengths [layer_lengths $net]
  if {[dict size $lengths] > 0} {
    dict set lengths_of [$net getName] $lengths
  }
}

# Named nets, or else by query: the longest net that runs mostly on
# each signal layer, and a short local net on M2 alone (the median one).
set chosen {}
if {$named_nets ne ""} {
  foreach name $named_nets {
    if {![dict exists $lengths_of $name]} {
      puts "RC CHECK FAIL: no routed signal net $name"
      exit 1
    }
    lappend chosen [list $name "named"]
  }
} else {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set best ""
    set best_length 0.0
    dict for {name lengths} $lengths_of {
      set total [total_length $lengths]
      if {[dict exists $lengths $layer] && [dict get $lengths $layer] >= $layer_share * $total
          && $total > $best_length} {
        set best $name
        set best_length $total
      }
    }
    if {$best eq ""} {
      puts "RC CHECK FAIL: no net runs mostly on $layer"
      exit 1
    }
    lappend chosen [list $best "longest on $layer"]
  }

  set local {}
  dict for {name lengths} $lengths_of {
    if {[dict keys $lengths] eq "M2"} {
      lappend local [list $name [dict get $lengths M2]]
    }
  }
  if {[llength $local] == 0} {
    puts "RC CHECK FAIL: no net runs on M2 alone"
    exit 1
  }
  set local [lsort -real -index 1 [lsort -index 0 $local]]
  lappend chosen [list [lindex $local [expr {[llength $local] / 2}] 0] "median on M2 alone"]
}
set net_names [lmap entry $chosen {lindex $entry 0}]

# ==================================================================
# Extraction
# ==================================================================

# Wire and pin capacitance of each chosen net as the timer sees them, in fF
proc extract_nets {rules spef} {
  extract_for_timing $rules
  write_spef -nets $::net_names $spef
  set result {}
  set scene [sta::cmd_scene]
  foreach name $::net_names {
    set net [sta::find_net $name]
    dict set result $name [list \
      [expr {[$net wire_capacitance $scene max] * 1e15}] \
      [expr {[$net pin_capacitance $scene max] * 1e15}]]
  }
  return $result
}

set before [extract_nets $rules_kit $out_dir/nets_kit.spef]
set after  [extract_nets $rules_eco $out_dir/nets_raised.spef]

# ==================================================================
# Report
# ==================================================================

set report [open $out_dir/rc_check.rpt w]
proc say {text} {
  puts $text
  puts $::report $text
}

say "database  $database"
say "before    $rules_kit"
say "after     $rules_eco"
say "limit     wire capacitance ratio $factor +/- $tolerance; the load with pins is shown, not judged"
say ""
say [format "%-18s  %-19s  %-26s  %9s  %9s  %7s  %8s  %7s" \
  Net "Chosen as" "Wire (um)" "Before fF" "After fF" Ratio "Pins fF" "Load"]

set failed 0
set lowest  ""
set highest ""
foreach entry $chosen {
  lassign $entry name reason
  set lengths [dict get $lengths_of $name]
  set layers {}
  foreach {layer length} [lsort -stride 2 -index 1 -real -decreasing $lengths] {
    if {[llength $layers] < 2} {
      lappend layers [format "%s %.1f" $layer $length]
    }
  }
  set wire_text [format "%s of %.1f" [join $layers ", "] [total_length $lengths]]
  lassign [dict get $before $name] wire_before pins
  lassign [dict get $after $name] wire_after pins_after
  if {$wire_before <= 0.0} {
    say "FAIL  $name has no extracted wire capacitance"
    incr failed
    continue
  }
  set ratio      [expr {$wire_after / $wire_before}]
  set load_ratio [expr {($wire_after + $pins_after) / ($wire_before + $pins)}]
  set verdict    [expr {abs($ratio - $factor) <= $tolerance ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  if {$lowest eq "" || $ratio < $lowest} {
    set lowest $ratio
  }
  if {$highest eq "" || $ratio > $highest} {
    set highest $ratio
  }
  say [format "%-18s  %-19s  %-26s  %9.4f  %9.4f  %7.4f  %8.4f  %7.4f  %s" \
    $name $reason $wire_text $wire_before $wire_after $ratio $pins $load_ratio $verdict]
}

say ""
if {$failed > 0} {
  say [format "RC CHECK FAIL: %d of %d nets outside %.3f to %.3f (ratios %.4f to %.4f)" \
    $failed [llength $chosen] [expr {$factor - $tolerance}] [expr {$factor + $tolerance}] \
    $lowest $highest]
  close $report
  exit 1
}
say [format "RC CHECK PASS: %d nets, wire capacitance ratio %.4f to %.4f" \
  [llength $chosen] $lowest $highest]
close $report
