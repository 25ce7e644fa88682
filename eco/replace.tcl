# ------------------------------------------------------------------
# replace.tcl    banned cells replaced on the signed-off database
# ------------------------------------------------------------------

source eco/common.tcl

load_eco_stage $flow_build/9_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $eco_build/reports
file mkdir $report_dir

time_on_raised_wires start
report_limits start
count_banned start

# ==================================================================
# Plan
# ==================================================================

# A banned cell becomes the allowed cell of the same function and
# flavour where the kit has one, else a pair of cells. Each AOI/OAI kind
# is rebuilt from AND, OR, AO or OA cells feeding a two-stack AOI, OAI,
# NAND or NOR, and the input with the least setup slack goes to the
# output stage where the kind allows a choice.
set banned [banned_cells]
set allowed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {$name ni $banned && [regexp {_ASAP7_75t_(R|L|SL)$} $name]} {
      lappend allowed $name
    }
  }
}

proc split_name {name} {
  if {![regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> base drive vt]} {
    error "cell name $name does not follow the kit's pattern"
  }
  return [list $base $drive $vt]
}

proc drive_strength {drive} {
  regsub {f$} $drive {} drive
  return [string map {x "" p .} $drive]
}

# Allowed cells of one kind and flavour, weakest first
proc equivalents {base vt} {
  set found {}
  foreach name $::allowed {
    if {[regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> other drive flavour]
        && $other eq $base && $flavour eq $vt} {
      lappend found [list [drive_strength [string map {0 "0."} $drive]] $name]
    }
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Setup slack at a pin, in ps, at the slow corner
proc pin_slack {pin_name} {
  set slack [get_property [get_pins $pin_name] slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e6
  }
  return $slack
}

# Each form lists its cells: kind, pins, the old pins or inner nets (n,
# m) that feed them, and the net that each drives.
set forms [dict create \
  AOI211  {{OR2  {A B} {B C} n}             {AOI21 {A1 A2 B} {A1 A2 n} Y}} \
  AOI211b {{AO21 {A1 A2 B} {A1 A2 OTHER} n} {NOR2 {A B} {n CRITICAL} Y}} \
  OAI211  {{AND2 {A B} {B C} n}             {OAI21 {A1 A2 B} {A1 A2 n} Y}} \
  OAI211b {{OA21 {A1 A2 B} {A1 A2 OTHER} n} {NAND2 {A B} {n CRITICAL} Y}} \
  AOI221  {{AO21 {A1 A2 B} {B1 B2 C} n}     {AOI21 {A1 A2 B} {A1 A2 n} Y}} \
  OAI221  {{OA21 {A1 A2 B} {B1 B2 C} n}     {OAI21 {A1 A2 B} {A1 A2 n} Y}} \
  AOI31   {{AND2 {A B} {A1 A2} n}           {AOI21 {A1 A2 B} {n A3 B} Y}} \
  OAI31   {{OR2  {A B} {A1 A2} n}           {OAI21 {A1 A2 B} {n A3 B} Y}} \
  AOI32   {{AND2 {A B} {A1 A2} n}           {AOI22 {A1 A2 B1 B2} {n A3 B1 B2} Y}} \
  OAI32   {{OR2  {A B} {A1 A2} n}           {OAI22 {A1 A2 B1 B2} {n A3 B1 B2} Y}} \
  AOI311  {{AND2 {A B} {A1 A2} n} {OR2 {A B} {B C} m} {AOI21 {A1 A2 B} {n A3 m} Y}} \
  OAI311  {{OR2  {A B} {A1 A2} n} {AND2 {A B} {B C} m} {OAI21 {A1 A2 B} {n A3 m} Y}} \
  O2A1O1I {{OR2  {A B} {A1 A2} n}           {AOI21 {A1 A2 B} {n B C} Y}} \
  A2O1A1I {{AND2 {A B} {A1 A2} n}           {OAI21 {A1 A2 B} {n B C} Y}} \
]

# Weakest allowed cell of a kind and flavour
proc first_allowed {base vt} {
  set names [equivalents $base $vt]
  if {[llength $names] == 0} {
    error "the kit has no allowed $base cell in flavour $vt"
  }
  return [lindex $names 0]
}

# ==================================================================
# Edits
# ==================================================================

remove_fillers
global_route -start_incremental

set swapped    0
set rebuilt    0
set touched    {}
set new_insts  {}
set swap_kinds [dict create]

proc connect_named {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni $banned} {
    continue
  }
  set name [$inst getName]
  lassign [split_name $master_name] base drive vt
  set output [get_full_name [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched $net
    }
  }

  # Same function, same pins
  set candidates [equivalents $base $vt]
  if {[llength $candidates] > 0} {
    set choice [lindex $candidates 0]
    if {[pin_slack $output] < 20.0 && [llength $candidates] > 1} {
      set choice [lindex $candidates 1]
    }
    replace_cell $name $choice
    dict lappend swap_kinds "$master_name -> $choice" $name
    lappend new_insts $inst
    incr swapped
    continue
  }

  # Two stages
  set form $base
  if {$base in {AOI211 OAI211}} {
    set slacks {}
    foreach pin {A1 A2 B C} {
      lappend slacks [list [pin_slack $name/$pin] $pin]
    }
    set critical [lindex [lsort -real -index 0 $slacks] 0 1]
    if {$critical in {B C}} {
      set form ${base}b
      set other [expr {$critical eq "B" ? "C" : "B"}]
    }
  }
  if {![dict exists $forms $form]} {
    error "no replacement form for $master_name ($name)"
  }
  set cells [dict get $forms $form]

  set old_nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict set old_nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  if {$form eq "${base}b"} {
    dict set old_nets CRITICAL [dict get $old_nets $critical]
    dict set old_nets OTHER    [dict get $old_nets $other]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  foreach inner {n m} {
    set net [odb::dbNet_create $block ${name}_eco_$inner]
    dict set old_nets $inner $net
  }
  set offset 0
  set index 0
  foreach cell_entry $cells {
    lassign $cell_entry kind pins sources drives
    set cell [[ord::get_db] findMaster [first_allowed $kind $vt]]
    set part [odb::dbInst_create $block $cell ${name}_eco_$index]
    $part setOrient $orient
    $part setLocation [expr {$x + $offset}] $y
    $part setPlacementStatus PLACED
    set offset [expr {$offset + [$cell getWidth]}]
    foreach pin $pins source $sources {
      connect_named $part $pin [dict get $old_nets $source]
    }
    connect_named $part Y [dict get $old_nets $drives]
    lappend touched [dict get $old_nets $drives]
    lappend new_insts $part
    incr index
  }
  foreach inner {n m} {
    set net [dict get $old_nets $inner]
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  dict lappend swap_kinds "$master_name -> $form" $name
  incr rebuilt
}
global_connect

puts "eco: $swapped cells swapped for an allowed equivalent, $rebuilt rebuilt as two cells"
set plan_file [open $report_dir/replacements.txt w]
dict for {kind names} $swap_kinds {
  puts [format "eco: %-52s %6d" $kind [llength $names]]
  puts $plan_file [format "%-52s %6d" $kind [llength $names]]
}
close $plan_file

# ==================================================================
# Legalization of the new cells alone
# ==================================================================

set moving [dict create]
foreach inst $new_insts {
  dict set moving [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed are taken up, so that the
# incremental global route and the detailed route lay them afresh.
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
count_banned replace

write_db $eco_build/1_replace.odb
