# ------------------------------------------------------------------
# slvt_share.tcl    share of SLVT instances in a DEF or netlist
# ------------------------------------------------------------------

# tclsh checks/slvt_share.tcl DESIGN.def|NETLIST.v LIMIT_PERCENT

lassign $argv design limit
if {[llength $argv] != 2 || ![string is double -strict $limit]} {
  puts stderr "usage: slvt_share.tcl DESIGN.def|NETLIST.v LIMIT_PERCENT"
  exit 2
}

# ------------------------------------------------------------------
# Instances and their cells
# ------------------------------------------------------------------

set masters {}
set file [open $design]
if {[string match *.def $design]} {
  set in_components 0
  while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS\s+(\d+)} $line -> listed]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      lappend masters $master
    }
  }
  if {![info exists listed] || $listed != [llength $masters]} {
    puts "FAIL  $design: COMPONENTS lists [expr {[info exists listed] ? $listed : "no"}] instances, [llength $masters] read"
    exit 1
  }
} else {
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s+\S} $line -> master]} {
      lappend masters $master
    } elseif {[regexp {^\s*(fakeram\S*)\s+\S} $line -> master]} {
      lappend masters $master
    }
  }
}
close $file

# ------------------------------------------------------------------
# Share
# ------------------------------------------------------------------

# Tap, filler and decap cells carry no logic and would dilute the share,
# so they are left out of the count.
set counted 0
set slvt 0
set physical 0
foreach master $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
    continue
  }
  incr counted
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}

if {$counted == 0} {
  puts "FAIL  $design: no instances read"
  exit 1
}

set share [expr {100.0 * $slvt / $counted}]
puts [format "SLVT instances  %6d" $slvt]
puts [format "Instances       %6d  (%d tap, filler and decap cells left out)" $counted $physical]
puts [format "SLVT share      %6.2f %%  limit %.1f %%" $share $limit]
if {$share > $limit} {
  puts [format "SLVT FAIL: %.2f %% of instances, limit %.1f %%" $share $limit]
  exit 1
}
puts [format "SLVT PASS: %.2f %% of instances, limit %.1f %%" $share $limit]
