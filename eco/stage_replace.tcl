# ------------------------------------------------------------------
# stage_replace.tcl    AO and OA cells with a banned stage replaced
# ------------------------------------------------------------------

source eco/common.tcl

load_eco_stage $::env(ECO_START)
set block [ord::get_db_block]
set report_dir $eco_build/reports
file mkdir $report_dir

time_on_raised_wires start
report_limits start
count_banned start

# ==================================================================
# Forms
# ==================================================================

# An AO cell is a sum of products and an OA cell a product of sums, one
# group of inputs a term, told apart by the pin's letter (A1 A2 A3, B1,
# C). Each banned cell is rebuilt from AND2, AND3, OR2, OR3 and the
# two-stack AO21, AO22, OA21 and OA22, whose first stages hold at most
# two devices in series. The latest-arriving input drives the output cell
# directly, and the other terms are built ahead of it.

proc cell_groups {master} {
  set groups [dict create]
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    dict lappend groups [string index $pin 0] $pin
  }
  set result {}
  foreach letter [lsort [dict keys $groups]] {
    lappend result [lsort [dict get $groups $letter]]
  }
  return $result
}

# Cells of one form, each {kind {pin source ...} output}; a source or an
# output is {pin NAME} for a pin of the old cell or {inner INDEX}.
proc form_cell {kind connections} {
  upvar #0 form_cells cells
  set output [list inner [llength $cells]]
  lappend cells [list $kind $connections $output]
  return $output
}

proc kinds_of {type} {
  if {$type eq "AO"} {
    return {inner2 AND2 inner3 AND3 outer2 OR2 mixed21 AO21 mixed22 AO22}
  }
  return {inner2 OR2 inner3 OR3 outer2 AND2 mixed21 OA21 mixed22 OA22}
}

proc group_net {kinds members} {
  switch [llength $members] {
    1 {return [list pin [lindex $members 0]]}
    2 {return [form_cell [dict get $kinds inner2] [list A [list pin [lindex $members 0]] B [list pin [lindex $members 1]]]]}
    3 {return [form_cell [dict get $kinds inner3] [list A [list pin [lindex $members 0]] B [list pin [lindex $members 1]] C [list pin [lindex $members 2]]]]}
  }
  error "a group of [llength $members] inputs has no form"
}

# Two sources for the A1 and A2 (or B1 and B2) pins of a mixed cell
proc group_pair {kinds members} {
  set first [list pin [lindex $members 0]]
  return [list $first [group_net $kinds [lrange $members 1 end]]]
}

proc groups_net {kinds groups} {
  if {[llength $groups] == 1} {
    return [group_net $kinds [lindex $groups 0]]
  }
  if {[llength $groups] == 2} {
    lassign [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups] wide narrow
    if {[llength $wide] == 1} {
      return [form_cell [dict get $kinds outer2] [list A [list pin $wide] B [list pin $narrow]]]
    }
    lassign [group_pair $kinds $wide] first second
    if {[llength $narrow] == 1} {
      return [form_cell [dict get $kinds mixed21] [list A1 $first A2 $second B [list pin $narrow]]]
    }
    lassign [group_pair $kinds $narrow] third fourth
    return [form_cell [dict get $kinds mixed22] [list A1 $first A2 $second B1 $third B2 $fourth]]
  }
  error "no form for [llength $groups] groups"
}

proc build_form {type groups critical} {
  upvar #0 form_cells cells
  set cells {}
  set kinds [kinds_of $type]
  set others {}
  set rest {}
  foreach group $groups {
    if {$critical in $group} {
      set rest [lsearch -all -inline -not -exact $group $critical]
    } else {
      lappend others $group
    }
  }
  set direct [list pin $critical]
  if {[llength $rest] == 0} {
    if {[llength $others] == 1 && [llength [lindex $others 0]] > 1} {
      lassign [group_pair $kinds [lindex $others 0]] first second
      set last [list [dict get $kinds mixed21] [list A1 $first A2 $second B $direct]]
    } else {
      set last [list [dict get $kinds outer2] [list A [groups_net $kinds $others] B $direct]]
    }
  } else {
    set partner [group_net $kinds $rest]
    if {[llength $others] == 1 && [llength [lindex $others 0]] > 1} {
      lassign [group_pair $kinds [lindex $others 0]] third fourth
      set last [list [dict get $kinds mixed22] [list A1 $direct A2 $partner B1 $third B2 $fourth]]
    } else {
      set last [list [dict get $kinds mixed21] [list A1 $direct A2 $partner B [groups_net $kinds $others]]]
    }
  }
  lappend cells [list {*}$last {pin Y}]
  return $cells
}

# Two inverting levels, NOR into NOR for an OA cell and NAND into NAND
# for an AO cell, so that every input passes two stages
proc build_balanced {type groups} {
  upvar #0 form_cells cells
  set cells {}
  set gate [expr {$type eq "AO" ? "NAND" : "NOR"}]
  set pins {A B C}
  set firsts {}
  foreach group $groups {
    if {[llength $group] == 1} {
      lappend firsts [form_cell INV [list A [list pin [lindex $group 0]]]]
      continue
    }
    set connections {}
    foreach member $group pin $pins {
      if {$member ne ""} {
        lappend connections $pin [list pin $member]
      }
    }
    lappend firsts [form_cell $gate[llength $group] $connections]
  }
  set connections {}
  foreach first $firsts pin [lrange $pins 0 [llength $firsts]-1] {
    lappend connections $pin $first
  }
  lappend cells [list $gate[llength $firsts] $connections {pin Y}]
  return $cells
}

# Delay of each cell at SS, in ps, for choosing between forms, as read
# on routed paths of the first trial of this round
set stage_delay [dict create AND2 35 AND3 35 OR2 45 OR3 45 AO21 30 OA21 35 AO22 35 OA22 35 \
                   NAND2 30 NAND3 35 NOR2 60 NOR3 50 INV 20]

proc pin_delays {cells} {
  set consumer [dict create]
  foreach cell $cells index [lsearch -all $cells *] {
    foreach {pin source} [lindex $cell 1] {
      if {[lindex $source 0] eq "inner"} {
        dict set consumer [lindex $source 1] $index
      }
    }
  }
  set delays [dict create]
  foreach cell $cells index [lsearch -all $cells *] {
    set total 0
    set step $index
    while {1} {
      set total [expr {$total + [dict get $::stage_delay [lindex $cells $step 0]]}]
      if {![dict exists $consumer $step]} {
        break
      }
      set step [dict get $consumer $step]
    }
    foreach {pin source} [lindex $cell 1] {
      if {[lindex $source 0] eq "pin"} {
        dict set delays [lindex $source 1] $total
      }
    }
  }
  return $delays
}

# ==================================================================
# Form check
# ==================================================================

# Every form is evaluated on all input values against the cell's own
# sum of products or product of sums before any edit is made.
proc reference_value {type groups values} {
  set terms {}
  foreach group $groups {
    set bits {}
    foreach pin $group {
      lappend bits [dict get $values $pin]
    }
    lappend terms [expr {$type eq "AO" ? ("0" ni $bits) : ("1" in $bits)}]
  }
  return [expr {$type eq "AO" ? ("1" in $terms) : ("0" ni $terms)}]
}

proc form_value {cells values} {
  set nets [dict create]
  foreach cell $cells {
    lassign $cell kind connections output
    set bits [dict create]
    foreach {pin source} $connections {
      set bit [expr {[lindex $source 0] eq "pin" ? [dict get $values [lindex $source 1]] : [dict get $nets [lindex $source 1]]}]
      dict set bits $pin $bit
    }
    switch $kind {
      AND2 {set value [expr {[dict get $bits A] && [dict get $bits B]}]}
      AND3 {set value [expr {[dict get $bits A] && [dict get $bits B] && [dict get $bits C]}]}
      OR2  {set value [expr {[dict get $bits A] || [dict get $bits B]}]}
      OR3  {set value [expr {[dict get $bits A] || [dict get $bits B] || [dict get $bits C]}]}
      AO21 {set value [expr {([dict get $bits A1] && [dict get $bits A2]) || [dict get $bits B]}]}
      OA21 {set value [expr {([dict get $bits A1] || [dict get $bits A2]) && [dict get $bits B]}]}
      AO22 {set value [expr {([dict get $bits A1] && [dict get $bits A2]) || ([dict get $bits B1] && [dict get $bits B2])}]}
      OA22 {set value [expr {([dict get $bits A1] || [dict get $bits A2]) && ([dict get $bits B1] || [dict get $bits B2])}]}
      INV   {set value [expr {![dict get $bits A]}]}
      NAND2 {set value [expr {!([dict get $bits A] && [dict get $bits B])}]}
      NAND3 {set value [expr {!([dict get $bits A] && [dict get $bits B] && [dict get $bits C])}]}
      NOR2  {set value [expr {!([dict get $bits A] || [dict get $bits B])}]}
      NOR3  {set value [expr {!([dict get $bits A] || [dict get $bits B] || [dict get $bits C])}]}
      default {error "form cell $kind has no model"}
    }
    if {[lindex $output 0] eq "pin"} {
      return $value
    }
    dict set nets [lindex $output 1] $value
  }
  error "form has no output cell"
}

proc check_form {type groups critical cells} {
  set pins [concat {*}$groups]
  for {set row 0} {$row < (1 << [llength $pins])} {incr row} {
    set values [dict create]
    foreach pin $pins index [lsearch -all $pins *] {
      dict set values $pin [expr {($row >> $index) & 1}]
    }
    if {[form_value $cells $values] != [reference_value $type $groups $values]} {
      error "form of $type [join $groups /] ($critical) differs at row $row"
    }
  }
}

# ==================================================================
# Plan
# ==================================================================

# Pin slacks are read for every banned instance before any edit, so the
# timer is not updated between edits.
proc pin_slack {pin_name} {
  set slack [get_property [get_pins $pin_name] slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e6
  }
  return $slack
}

set banned [banned_cells]
set plan {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {$master_name ni $banned} {
    continue
  }
  if {![regexp {^(AO|OA)[0-9]+x([0-9p]+)_ASAP7_75t_(R|L|SL)$} $master_name -> type drive vt]} {
    error "$master_name is banned but is no AO or OA cell, which this stage does not replace"
  }
  set name [$inst getName]
  set groups [cell_groups $master]
  set slacks [dict create]
  foreach pin [concat {*}$groups] {
    dict set slacks $pin [pin_slack $name/$pin]
  }
  set output_slack [pin_slack $name/Y]
  set fanout [llength [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]]
  lappend plan [list $inst $type $drive $vt $groups $slacks $output_slack $fanout]
}
puts "eco: [llength $plan] instances to replace"

# ==================================================================
# Cells
# ==================================================================

proc cell_variants {kind vt} {
  if {[dict exists $::variants "$kind $vt"]} {
    return [dict get $::variants "$kind $vt"]
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${kind}x(\[0-9p\]+)_ASAP7_75t_${vt}\$" [$master getName] -> drive]
          && [$master getName] ni $::banned} {
        lappend found [list [string map {p .} $drive] $master]
      }
    }
  }
  if {[llength $found] == 0} {
    error "the kit has no allowed $kind cell in flavour $vt"
  }
  dict set ::variants "$kind $vt" [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]
  return [dict get $::variants "$kind $vt"]
}
set variants [dict create]

proc form_width {cells vt} {
  set width 0
  foreach cell $cells {
    incr width [[lindex [cell_variants [lindex $cell 0] $vt] 0] getWidth]
  }
  return $width
}

# Candidates are the form with each of the three latest inputs alone on
# the output cell, and the two-level inverting form. The one with the
# best estimated slack over all inputs is taken, the narrowest within
# 3 ps of it, and the narrowest of all where every input has 150 ps.
proc choose_form {type groups slacks vt} {
  set candidates {}
  foreach {pin slack} [lrange [lsort -real -index 1 -stride 2 $slacks] 0 5] {
    lappend candidates [list "input $pin" [build_form $type $groups $pin]]
  }
  lappend candidates [list "two levels" [build_balanced $type $groups]]
  set scored {}
  foreach candidate $candidates {
    lassign $candidate label cells
    check_form_once $type $groups $label $cells
    set worst 1e9
    dict for {pin delay} [pin_delays $cells] {
      set worst [expr {min($worst, [dict get $slacks $pin] - $delay)}]
    }
    lappend scored [list $worst [form_width $cells $vt] $label $cells]
  }
  set least [tcl::mathfunc::min {*}[dict values $slacks]]
  if {$least >= 150.0} {
    return [lrange [lindex [lsort -integer -index 1 $scored] 0] 2 3]
  }
  set best [lindex [lsort -real -decreasing -index 0 $scored] 0 0]
  set near {}
  foreach entry $scored {
    if {[lindex $entry 0] >= $best - 3.0} {
      lappend near $entry
    }
  }
  return [lrange [lindex [lsort -integer -index 1 $near] 0] 2 3]
}

proc check_form_once {type groups label cells} {
  set key "$type [join $groups /] $label"
  if {![dict exists $::checked $key]} {
    check_form $type $groups $label $cells
    dict set ::checked $key 1
  }
}
set checked [dict create]

# The output cell takes the next drive up where the old cell had drive 2
# or more, the output has under 30 ps of setup slack, or it fans out to
# more than four pins. Inner cells take the weakest drive.
proc output_master {kind vt drive slack fanout} {
  set variants [cell_variants $kind $vt]
  set strong [expr {[string map {p .} $drive] >= 2 || $slack < 30.0 || $fanout > 4}]
  if {$strong && [llength $variants] > 1} {
    set weakest [lindex $variants 0]
    foreach master $variants {
      if {[$master getWidth] > [$weakest getWidth]} {
        return $master
      }
    }
  }
  return [lindex $variants 0]
}

# ==================================================================
# Edits
# ==================================================================

remove_fillers
global_route -start_incremental

proc connect_named {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

set touched   {}
set new_insts {}
set form_counts [dict create]
set width_before 0
set width_after  0

foreach entry $plan {
  lassign $entry inst type drive vt groups slacks output_slack fanout
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  lassign [choose_form $type $groups $slacks $vt] label cells

  set old_nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    dict set old_nets [[$iterm getMTerm] getName] $net
    lappend touched $net
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set width_before [expr {$width_before + [[$inst getMaster] getWidth]}]
  odb::dbInst_destroy $inst

  set inner_nets {}
  for {set index 0} {$index < [llength $cells] - 1} {incr index} {
    lappend inner_nets [odb::dbNet_create $block ${name}_wide_n$index]
  }
  set offset 0
  set kinds {}
  foreach cell $cells index [lsearch -all $cells *] {
    lassign $cell kind connections output
    if {[lindex $output 0] eq "pin"} {
      set master [output_master $kind $vt $drive $output_slack $fanout]
    } else {
      set master [lindex [cell_variants $kind $vt] 0]
    }
    set part [odb::dbInst_create $block $master ${name}_wide_$index]
    $part setOrient $orient
    $part setLocation [expr {$x + $offset}] $y
    $part setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth]}]
    set width_after [expr {$width_after + [$master getWidth]}]
    foreach {pin source} $connections {
      if {[lindex $source 0] eq "pin"} {
        connect_named $part $pin [dict get $old_nets [lindex $source 1]]
      } else {
        connect_named $part $pin [lindex $inner_nets [lindex $source 1]]
      }
    }
    if {[lindex $output 0] eq "pin"} {
      connect_named $part Y [dict get $old_nets Y]
    } else {
      connect_named $part Y [lindex $inner_nets [lindex $output 1]]
      lappend touched [lindex $inner_nets [lindex $output 1]]
    }
    lappend new_insts $part
    lappend kinds $kind
  }
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} short
  dict incr form_counts [format "%-10s %-10s -> %s" $short $label [join $kinds " "]]
}
global_connect

set dbu [$block getDbUnitsPerMicron]
puts [format "eco: %d instances replaced by %d cells, row width %.1f um -> %.1f um" \
  [llength $plan] [llength $new_insts] [expr {double($width_before) / $dbu}] [expr {double($width_after) / $dbu}]]
set plan_file [open $report_dir/replacements.txt w]
dict for {form count} $form_counts {
  puts $plan_file [format "%-64s %6d" $form $count]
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

# Density of standard cells in 10 um bins after legalization, over the
# area that macros leave free; a bin that is mostly macro shows as M.
proc report_density {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set step [expr {10 * $dbu}]
  set columns [expr {int(ceil(double([$core xMax] - [$core xMin]) / $step))}]
  set rows    [expr {int(ceil(double([$core yMax] - [$core yMin]) / $step))}]
  set used  [dict create]
  set macro [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set key [expr {[$master isBlock] ? "macro" : "used"}]
    set box [$inst getBBox]
    for {set column [expr {([$box xMin] - [$core xMin]) / $step}]} {$column <= ([$box xMax] - 1 - [$core xMin]) / $step} {incr column} {
      for {set row [expr {([$box yMin] - [$core yMin]) / $step}]} {$row <= ([$box yMax] - 1 - [$core yMin]) / $step} {incr row} {
        set left   [expr {max([$box xMin], [$core xMin] + $column * $step)}]
        set right  [expr {min([$box xMax], [$core xMin] + ($column + 1) * $step)}]
        set bottom [expr {max([$box yMin], [$core yMin] + $row * $step)}]
        set top    [expr {min([$box yMax], [$core yMin] + ($row + 1) * $step)}]
        dict incr $key "$column $row" [expr {($right - $left) * ($top - $bottom)}]
      }
    }
  }
  set file [open $path w]
  set full 0
  set worst 0.0
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line {}
    for {set column 0} {$column < $columns} {incr column} {
      set bin "$column $row"
      set free [expr {$step * $step - ([dict exists $macro $bin] ? [dict get $macro $bin] : 0)}]
      if {$free < $step * $step / 2} {
        lappend line "  M"
        continue
      }
      set share [expr {100.0 * ([dict exists $used $bin] ? [dict get $used $bin] : 0) / $free}]
      lappend line [format %3.0f $share]
      set worst [expr {max($worst, $share)}]
      if {$share >= 90.0} {
        incr full
      }
    }
    puts $file [join $line " "]
  }
  close $file
  puts [format "eco: standard-cell density in 10 um bins, highest %.0f%%, %d bins at 90%% or more (%s)" $worst $full $path]
}
report_density $report_dir/density_replace.txt

# Wires of every net whose pins changed are taken up, so that the
# incremental global route and the detailed route lay them afresh.
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_replace.rpt
count_banned replace

write_db $eco_build/1_replace.odb

time_on_raised_wires replace
report_limits replace
