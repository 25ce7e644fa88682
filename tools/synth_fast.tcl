# ------------------------------------------------------------------
# synth_fast.tcl    gatesyn synthesis of the 1.25 GHz grade
# ------------------------------------------------------------------

# Words: -out DIR [-threads N] [-sdc FILE] [-lib FILE].. [-lef FILE]..
#        [-rc FILE] [-dont-use-list FILE].. [-parameter NAME=VALUE].. RTL..
set out_dir    build/synth
set threads    4
set sdc_file   fast/constraints/func.sdc
set rc_file    {}
set dont_use_lists {}
set libraries  {}
set lefs       {}
set parameters {}
set rtl_files  {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  switch -- $word {
    -out       { set out_dir [lindex $argv [incr index]] }
    -threads   { set threads [lindex $argv [incr index]] }
    -sdc       { set sdc_file [lindex $argv [incr index]] }
    -lib       { lappend libraries [lindex $argv [incr index]] }
    -lef       { lappend lefs [lindex $argv [incr index]] }
    -rc        { set rc_file [lindex $argv [incr index]] }
    -dont-use-list { lappend dont_use_lists [lindex $argv [incr index]] }
    -parameter { lappend parameters [lindex $argv [incr index]] }
    default    { lappend rtl_files $word }
  }
}
if {![llength $rtl_files] || ![llength $libraries]} {
  error "synth.tcl: RTL files and libraries are needed"
}
file mkdir $out_dir
set_thread_count $threads

# ==================================================================
# Libraries
# ==================================================================

# The first library sets the units (ps, fF), so the SRAM, whose view is
# in ns and pF, must come last.
foreach library $libraries {
  read_liberty $library
}
read_lef -tech [lindex $lefs 0]
foreach lef [lrange $lefs 1 end] {
  read_lef $lef
}

# Wires of the updated kit: M1 to M7 capacitance raised by 10%, in the
# layout tool's own layer commands
if {$rc_file ne ""} {
  source $rc_file
}

# ==================================================================
# Cells
# ==================================================================

# Flip-flops must map to DFFHQN, which has a scan twin (SDFH). DFFHQx4, the
# falling-edge, set/reset and latch cells have none. Scan cells come in at
# layout and clock gates only from the RTL's wrapper. Clock-tree inverters
# are left to layout. The fractional-drive cells (x1p5, xp33, xp5, xp67)
# are barred as the kit's own flow bars them, to ease routing congestion.
set_dont_use {
  DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* DHLx* DLLx*
  SDF* ICG*
  CKINVDC*
  *x1p*_ASAP7_* *xp*_ASAP7_*
}

# LVT and SLVT only. The RVT clock gate stays, since the RTL's wrapper
# names it.
set_dont_use *_ASAP7_75t_R

# Cells that the updated kit bans, one name a line with the reason behind
foreach list_file $dont_use_lists {
  set banned {}
  set channel [open $list_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lappend banned [lindex $line 0]
  }
  close $channel
  if {![llength $banned]} {
    error "synth_fast.tcl: no cell is listed in $list_file"
  }
  set_dont_use -quiet $banned
  puts "synthesis: [llength $banned] cells barred by $list_file"
}

# ==================================================================
# Design
# ==================================================================

set read_words {}
foreach parameter $parameters {
  lappend read_words -parameter $parameter
}
read_rtl -top tbe {*}$read_words {*}$rtl_files

set_reset_inputs {rst_pipe_n rst_ring_n}

# Registers keep their names and polarity so that the sign-off RTL
# comparison and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# ==================================================================
# Synthesis
# ==================================================================

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# ==================================================================
# Results
# ==================================================================

write_netlist $out_dir/tbe.v
report_results              > $out_dir/results.txt
report_cell_usage -flat     > $out_dir/cell_usage.txt
report_estimate             > $out_dir/estimate.txt
report_checks -path_count 4 > $out_dir/checks.txt
