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
