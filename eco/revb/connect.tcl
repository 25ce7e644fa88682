# ------------------------------------------------------------------
# connect.tcl    revision B's connections on release 1.3's layout
# ------------------------------------------------------------------

set revb_build $::env(REVB_BUILD)
read_db $::env(REVB_START)
set block [ord::get_db_block]

# Every net whose pins change is a net of the fix. It loses its wires
# here and is routed again, alone, by the next stage.
set fix_nets [dict create]

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc mark {net} {
  if {$net ne "NULL"} {
    dict set ::fix_nets [$net getName] 1
  }
}

# Moves one pin onto a net, new or old; the pin's old net is a fix net too.
proc attach {inst_name pin net_name} {
  set iterm [[instance $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
  }
  # Spares are dont_touch so that no repair takes them; the flag is
  # lifted only for the edit.
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  mark [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  mark $net
  $inst setDoNotTouch $kept
}

proc net_on {inst_name pin} {
  set net [[[instance $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst_name pin $pin is open"
  }
  return [$net getName]
}

# ==================================================================
# Spare flip-flops
# ==================================================================

# repeat, the INJECT register's new field, on the INJECT gate's clock
# leaf. It has no reset pin, so the synchronous clear of the other
# INJECT fields is built into its D input (reset is net7507, the clear
# of inject_double and inject_on_retire).
set repeat   spare_5_5_flop
set capture  spare_5_6_flop
set pipe_reset net7507

attach $repeat CLK [net_on {u_status.inject_double$_SDFF_PP0_} CLK]
attach spare_5_5_nor0 A revb_capture_qn
attach spare_5_5_nor0 B $pipe_reset
attach spare_5_5_nor0 Y revb_repeat_next
attach $repeat D  revb_repeat_next
attach $repeat QN revb_repeat_qn

# Pipe-side capture of write-data bit 6 beside the other bits of the
# ring request, on the capture gate's leaf. held_data[6] has only its
# QN, so a spare inverter restores the true bit before the crossing.
attach $capture CLK [net_on {u_ring.u_access.access_write_data[12]$_DFF_P_} CLK]
attach spare_5_7_inv1 A [net_on {u_ring.held_data[6]$_DFF_P_} QN]
attach spare_5_7_inv1 Y revb_write_data6
attach $capture D  revb_write_data6
attach $capture QN revb_capture_qn

# ==================================================================
# Scan
# ==================================================================

# Each new flip-flop goes into its chain just ahead of a neighbour on
# the same clock leaf, taking that neighbour's scan input and enable.
proc stitch {spare next} {
  attach $spare SE [net_on $next SE]
  attach $spare SI [net_on $next SI]
  attach $next  SI [net_on $spare QN]
}
stitch $repeat  {u_status.inject_lane[2]$_SDFF_PP0_}
stitch $capture {u_ring.u_access.access_write_data[12]$_DFF_P_}

# ==================================================================
# repeat to the lanes
# ==================================================================

# The QN of repeat (low while repeat is set) reaches the eight lanes
# and the read snapshot through spare buffers. A spare BUFx2 drives some
# 90 um of wire within the 227 ps slew limit at SS, so the tree has two
# levels: near the INJECT register, then west, east and south.
attach spare_5_5_buf A revb_repeat_qn
attach spare_5_5_buf Y revb_repeat_n
attach spare_7_5_buf A revb_repeat_qn
attach spare_7_5_buf Y revb_repeat_n_east_trunk

attach spare_5_4_buf A revb_repeat_n
attach spare_5_4_buf Y revb_repeat_n_south_trunk
attach spare_3_5_buf A revb_repeat_n
attach spare_3_5_buf Y revb_repeat_n_west
attach spare_9_5_buf A revb_repeat_n_east_trunk
attach spare_9_5_buf Y revb_repeat_n_east
attach spare_5_3_buf A revb_repeat_n_south_trunk
attach spare_5_3_buf Y revb_repeat_n_south

# ==================================================================
# Armed flip-flop of each lane
# ==================================================================

# Each lane's next armed state is reset_n & (arm | hold), the AO22
# below it pairing the lane's reset with its arm input. The arm pin is
# cut and fed with arm | (repeat & armed & ~disarm) from an OAI22:
#   arm_n   = ~arm
#   keep_n  = ~(armed & ~disarm)
#   arm_pin = ~((repeat_n | keep_n) & arm_n)
# keep_n is a NAND2 of the lane's armed and disarm_n nets, or an
# existing net of that function where the lane has one.
proc repeat_lane {lane group ao22 pin repeat_net keep} {
  set arm [net_on $ao22 $pin]
  attach spare_${group}_inv0 A $arm
  attach spare_${group}_inv0 Y revb_lane${lane}_arm_n
  if {[llength $keep] == 2} {
    lassign $keep armed disarm_n
    attach spare_${group}_nand0 A $armed
    attach spare_${group}_nand0 B $disarm_n
    attach spare_${group}_nand0 Y revb_lane${lane}_keep_n
    set keep revb_lane${lane}_keep_n
  }
  attach spare_${group}_oai A1 $repeat_net
  attach spare_${group}_oai A2 $keep
  attach spare_${group}_oai B1 revb_lane${lane}_arm_n
  attach spare_${group}_oai B2 revb_lane${lane}_arm_n
  attach spare_${group}_oai Y revb_lane${lane}_arm
  attach $ao22 $pin revb_lane${lane}_arm
}

#           lane group AO22             pin repeat_n             armed or keep_n: armed, disarm_n
repeat_lane 0    2_4   _082806__wide_1  A2  revb_repeat_n_west   {_047837_ _015516_}
repeat_lane 1    3_5   _082802__wide_1  B2  revb_repeat_n_west   {_047839_ _015517_}
repeat_lane 2    5_5   _082812__wide_1  A2  revb_repeat_n        {_047841_ _015518_}
repeat_lane 3    9_5   _082804__wide_1  B2  revb_repeat_n_east   remap__13473_
repeat_lane 4    3_3   _082800__wide_1  B2  revb_repeat_n_west   remap__13469_
repeat_lane 5    5_3   _082810__wide_1  B2  revb_repeat_n_south  {_047847_ net2400}
repeat_lane 6    6_2   _082808__wide_1  B2  revb_repeat_n_south  {_047849_ _015522_}
repeat_lane 7    9_2   _082798__wide_1  B2  revb_repeat_n_east   {_047851_ _015523_}

# ==================================================================
# Read of INJECT bit 6
# ==================================================================

# The snapshot's bit 6 becomes old | (repeat & INJECT selected), with
# _021357_ low exactly when access_address is 0x04.
set snapshot {u_status.access_read_data[6]$_DFF_P_}
attach spare_5_6_inv0 A [net_on $snapshot D]
attach spare_5_6_inv0 Y revb_read6_old_n
attach spare_5_6_oai A1 revb_repeat_n
attach spare_5_6_oai A2 _021357_
attach spare_5_6_oai B1 revb_read6_old_n
attach spare_5_6_oai B2 revb_read6_old_n
attach spare_5_6_oai Y revb_read6_next
attach $snapshot D revb_read6_next

# ==================================================================
# ID bit 0
# ==================================================================

# The reply's bit 0 becomes old | (local read of ID), with remap__01476_
# low exactly when a data word of a local read of address 0x00 is taken.
set reply {u_ring.reply_data[0]$_DFF_P_}
attach spare_5_7_inv0 A [net_on $reply D]
attach spare_5_7_inv0 Y revb_id0_old_n
attach spare_5_7_nand0 A revb_id0_old_n
attach spare_5_7_nand0 B remap__01476_
attach spare_5_7_nand0 Y revb_id0_next
attach $reply D revb_id0_next

# ==================================================================
# Credit acknowledgement of each lane
# ==================================================================

# A credit sampled at the edge that launches a write cannot acknowledge
# that write. Each lane gets older_outstanding, a spare flip-flop on a
# free-running leaf whose QN is older_n, and the credit is replaced by
# credit & older wherever it feeds logic, so the credit path gains two
# gates and no count bit:
#   acknowledged = ~(credit_n | older_n)
#   credit_used  = ~acknowledged                   credit_n for the logic
#   remaining    = ~(count_n[0] | acknowledged)     count[0] & ~acknowledged
#   middle       = ~(count_n[1] & count_n[2])       count[1] | count[2]
#   low          = ~(middle | remaining)
#   older_next   = ~((count_n[3] & low) | reset)    count > acknowledged
# The stray flip-flop's AND3 takes older_n in place of idle. The credit
# flip-flop's QN keeps its scan input, its buffers and the inverter that
# gives the stray AND3 the true credit.
proc driver_of {net_name} {
  foreach iterm [[net_of $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net $net_name has no driver"
}

# Logic pins on the credit's QN net. Buffers and inverters on it may feed
# only scan inputs and the stray AND3's credit pin, which keep the raw
# credit; anything else behind them is not handled and stops the stage.
proc logic_pins {net_name stray} {
  set pins {}
  foreach iterm [[net_of $net_name] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set pin    [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} continue
    if {[regexp {^(INV|BUF|HB)} $master]} {
      check_raw_side [net_on [$inst getName] Y] $stray
      continue
    }
    lappend pins [list [$inst getName] $pin]
  }
  return $pins
}

proc check_raw_side {net_name stray} {
  foreach iterm [[net_of $net_name] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set pin    [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" || ([$inst getName] eq $stray && $pin eq "B")} continue
    if {[regexp {^(INV|BUF|HB)} $master]} {
      check_raw_side [net_on [$inst getName] Y] $stray
      continue
    }
    error "credit net $net_name feeds [$inst getName]/$pin behind a buffer"
  }
}

proc credit_lane {lane group clock_from {near {}}} {
  set cell [dict create flop spare_${group}_flop buf spare_${group}_buf \
    acknowledged spare_${group}_nor0 used spare_${group}_inv0 remaining spare_${group}_nor1 \
    middle spare_${group}_nand0 low spare_${group}_oai reset spare_${group}_inv1 next spare_${group}_aoi]

  set link u_lane${lane}.u_link
  set credit_n [net_on "u_lane${lane}.credit_q\$_SDFF_PP0_" QN]
  set count_n {}
  foreach bit {0 1 2 3} {
    lappend count_n [net_on "$link.outstanding\[$bit\]\$_SDFF_PP0_" QN]
  }
  set count0 "$link.outstanding\[0\]\$_SDFF_PP0_"

  # The stray flip-flop's D is AND3(idle, credit, reset_n).
  set stray [driver_of [net_on "$link.stray_credit_event\$_SDFF_PP0_" D]]
  if {![regexp {^AND3} [[$stray getMaster] getName]]} {
    error "lane $lane: stray D is not an AND3"
  }
  set stray [$stray getName]
  set credit  [net_on $stray B]
  set reset_n [net_on $stray C]
  set source [net_on [[driver_of $credit] getName] A]
  while {[regexp {^(BUF|HB)} [[[driver_of $source] getMaster] getName]]} {
    set source [net_on [[driver_of $source] getName] A]
  }
  if {![regexp {^INV} [[[driver_of $credit] getMaster] getName]] || $source ne $credit_n} {
    error "lane $lane: the stray AND3's B pin is not the credit inverted"
  }
  set logic [logic_pins $credit_n $stray]
  if {![llength $logic]} {
    error "lane $lane: the credit feeds no logic"
  }

  set prefix revb_lane${lane}
  set older [dict get $cell flop]
  if {[$::block findInst $clock_from] ne "NULL"} {
    attach $older CLK [net_on $clock_from CLK]
  } else {
    attach $older CLK [[net_of $clock_from] getName]
  }
  attach $older QN ${prefix}_older_n

  # The flip-flop's QN drives the acknowledgement alone; the stray AND3
  # and the next scan input hang on the group's buffer.
  attach [dict get $cell buf] A ${prefix}_older_n
  attach [dict get $cell buf] Y ${prefix}_older_n_far
  # The flip-flop follows count[0] in its chain, whose QN already runs to
  # the group, so no other register's output gains wire to the group.
  set successors {}
  foreach iterm [[net_of [net_on $count0 QN]] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend successors [[$iterm getInst] getName]
    }
  }
  if {[llength $successors] != 1} {
    error "lane $lane: count\[0\] drives [llength $successors] scan inputs, not one"
  }
  attach $older SE [net_on $count0 SE]
  attach $older SI [net_on $count0 QN]
  attach [lindex $successors 0] SI ${prefix}_older_n_far

  if {![llength $near]} {
    attach [dict get $cell acknowledged] A $credit_n
    attach [dict get $cell acknowledged] B ${prefix}_older_n
    attach [dict get $cell acknowledged] Y ${prefix}_acknowledged
    attach [dict get $cell used] A ${prefix}_acknowledged
    attach [dict get $cell used] Y ${prefix}_credit_used_n
  } else {
    # The credit's own NOR2 and inverter sit in the near group, and the
    # group's NOR2 makes the count logic's acknowledgement from the raw
    # credit side, so the credit's QN carries no wire to the group.
    lassign $near near_nor near_inv
    attach [dict get $cell used] A $credit
    attach [dict get $cell used] Y ${prefix}_credit_n_far
    attach [dict get $cell acknowledged] A ${prefix}_credit_n_far
    attach [dict get $cell acknowledged] B ${prefix}_older_n
    attach [dict get $cell acknowledged] Y ${prefix}_acknowledged
    attach $near_nor A $credit_n
    attach $near_nor B ${prefix}_older_n
    attach $near_nor Y ${prefix}_acknowledged_near
    # A NAND2 with both inputs joined serves as the inverter where it lies
    # nearer than the group's free inverter.
    attach $near_inv A ${prefix}_acknowledged_near
    if {[regexp {^NAND2} [[[instance $near_inv] getMaster] getName]]} {
      attach $near_inv B ${prefix}_acknowledged_near
    }
    attach $near_inv Y ${prefix}_credit_used_n
  }

  attach [dict get $cell remaining] A [lindex $count_n 0]
  attach [dict get $cell remaining] B ${prefix}_acknowledged
  attach [dict get $cell remaining] Y ${prefix}_remaining
  attach [dict get $cell middle] A [lindex $count_n 1]
  attach [dict get $cell middle] B [lindex $count_n 2]
  attach [dict get $cell middle] Y ${prefix}_middle
  attach [dict get $cell low] A1 ${prefix}_middle
  attach [dict get $cell low] A2 ${prefix}_remaining
  attach [dict get $cell low] B1 ${prefix}_middle
  attach [dict get $cell low] B2 ${prefix}_remaining
  attach [dict get $cell low] Y ${prefix}_low
  attach [dict get $cell reset] A $reset_n
  attach [dict get $cell reset] Y ${prefix}_reset
  attach [dict get $cell next] A1 [lindex $count_n 3]
  attach [dict get $cell next] A2 ${prefix}_low
  attach [dict get $cell next] B1 ${prefix}_reset
  attach [dict get $cell next] B2 ${prefix}_reset
  attach [dict get $cell next] Y ${prefix}_older_next
  attach $older D ${prefix}_older_next

  foreach pin $logic {
    attach {*}$pin ${prefix}_credit_used_n
  }
  attach $stray A ${prefix}_older_n_far
  puts "connect: lane $lane group $group, credit moved on [llength $logic] pins: [join [lmap pin $logic {join $pin /}] {, }]"
}

# The count is not gated, so older_outstanding takes the free-running leaf
# of the register nearest to it, which adds the least wire to a leaf. On
# the count's own leaf, 14 um away, lane 5's port register of
# pipe5_egress_version fell 25.2 ps behind the mean clock arrival at SS.
# Lane 5's flip-flop launches the worst credit path, into the tracker
# registers under clknet_leaf_38: it takes that branch net itself, so the
# path shares the capture's clock path up to the branch (51 ps of
# reconvergence credit at SS instead of 17) and launches 24 ps earlier.
#
# Where another group lies nearer to both the credit flip-flop and the
# logic pin than the lane's own group, the credit's NOR2 and inverter are
# taken from it (near cells), which shortens the credit path by the wire
# to the own group and back: lanes 1, 3, 5 and 7.
#           lane group clock from                                          near cells
credit_lane 0    2_5   {u_lane0.u_buffer.write_index[1]$_SDFFE_PP0P_}
credit_lane 1    4_4   {u_lane1.u_tracker.retired_count[5]$_SDFF_PP0_}     {spare_4_5_nor1 spare_4_5_inv0}
credit_lane 2    6_5   {u_lane2.u_tracker.stray_egress_event$_SDFF_PP0_}
credit_lane 3    8_5   {u_lane3.u_link.order_pop[2]$_SDFFE_PP0P_}          {spare_9_5_nor0 spare_9_5_inv1}
credit_lane 4    3_2   {u_lane4.u_link.retire_order[6]$_SDFFE_PP0P_}
credit_lane 5    5_2   clknet_leaf_38_clk_pipe_port13668                   {spare_5_3_nor1 spare_5_3_nand1}
credit_lane 6    7_2   {u_lane6.u_buffer.read_index[0]$_SDFFE_PP0P_}
credit_lane 7    9_3   {u_lane7.write_open$_SDFF_PP0_}                     {spare_9_2_nor1 spare_9_2_inv1}

# ==================================================================
# Pipe reset notice
# ==================================================================

# The pipe domain takes its reset one edge after a notice register that
# lowers wr_ready. The notice is a spare flip-flop between the two stages
# of the synchronizer, on the second stage's clock leaf, so the reset tree
# keeps its driver. Its D is the second stage's old D (the first stage's
# QN after a hold buffer), so it holds the notice itself, and an inverter
# of its QN gives the notice to the second stage and to wr_ready.
set notice spare_2_3_flop
set second {u_reset_pipe.reset$_DFF_P_}
attach $notice CLK [net_on $second CLK]
attach $notice D   [net_on $second D]
attach $notice QN  revb_reset_notice_n
attach spare_2_3_inv0 A revb_reset_notice_n
attach spare_2_3_inv0 Y revb_reset_notice
attach $second D   revb_reset_notice
attach $notice SE [net_on $second SE]
attach $notice SI [net_on $second SI]
attach $second SI revb_reset_notice_n

# wr_ready's next state is cleared by the notice as well.
set ready {u_ingress.wr_ready$_SDFF_PP0_}
attach spare_2_3_inv1 A [net_on $ready D]
attach spare_2_3_inv1 Y revb_ready_next_n
attach spare_2_3_nor0 A revb_ready_next_n
attach spare_2_3_nor0 B revb_reset_notice
attach spare_2_3_nor0 Y revb_ready_next
attach $ready D revb_ready_next

# ==================================================================
# Port register of lane 5's credit
# ==================================================================

# u_lane5.credit_q, a port register, came last of the pipe inputs, 20.7 ps
# behind the mean clock arrival at SS, and lane 5's older_outstanding on
# the branch above its leaf puts it over 25 ps. It moves to the free-running
# leaf of its neighbour u_lane5.u_link.retire_order[3], 4 um away, which
# lies some 9 ps ahead of the mean. The leaf is on the other main branch,
# so the credit path gains in launch what it loses in reconvergence credit.
attach {u_lane5.credit_q$_SDFF_PP0_} CLK [net_on {u_lane5.u_link.retire_order[3]$_SDFFE_PP0P_} CLK]

# ==================================================================
# Scan enable hold
# ==================================================================

# bus_out_data[0] took scan_en straight from the port buffer, ahead of the
# clock at its flip-flop, and missed hold in shift mode. Its scan enable
# moves to the inverter that feeds bus_out_data[11], its neighbour, which
# is some 60 ps later.
attach {u_bus.bus_out_data[0]$_DFF_P_} SE [net_on {u_bus.bus_out_data[11]$_DFF_P_} SE]

# ==================================================================
# Fix nets
# ==================================================================

# A spare's input is no longer on its tie net, so the tie net is a fix
# net too (marked by attach). Every fix net is left without wire.
set names [lsort [dict keys $fix_nets]]
foreach name $names {
  set net [net_of $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set list_file [open $revb_build/fix_nets.txt w]
puts $list_file [join $names "\n"]
close $list_file
puts "connect: [llength $names] fix nets"

write_db $revb_build/1_connect.odb
write_def $revb_build/1_connect.def
