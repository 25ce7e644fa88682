# ------------------------------------------------------------------
# scan_swap.tcl    plain flip-flops to scan flip-flops
# ------------------------------------------------------------------

source flow/kit.tcl
source flow/settings.tcl

read_kit_libraries
read_db $flow_build/3_grid.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing"
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# The scan twin has two more pins, so each flop is rebuilt under its own
# name. SI takes the flop's own D net until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set twin_name [scan_twin [[$inst getMaster] getName]]
  if {$twin_name eq ""} {
    continue
  }
  set name   [$inst getName]
  set group  [$inst getGroup]
  set d_net  [[$inst findITerm D] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  set qn_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  [$scan_flop findITerm D]   connect $d_net
  [$scan_flop findITerm CLK] connect $clk_net
  [$scan_flop findITerm SE]  connect $scan_enable
  [$scan_flop findITerm SI]  connect $d_net
  if {$qn_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $qn_net
  }
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "scan: $swapped flip-flops swapped"

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------

# Every clock gate passes the clock while scan_en is high.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    error "clock gate [$inst getName] has its test enable off scan_en"
  }
  incr gates
}
puts "scan: $gates clock gates on scan_en"

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flip-flops have no scan twin"
}

global_connect

write_db  $flow_build/4_scan.odb
write_def $flow_build/4_scan.def
