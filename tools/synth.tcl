# ------------------------------------------------------------------
# synth.tcl    gatesyn synthesis of the broadcast engine
# ------------------------------------------------------------------

# Words: -out DIR [-threads N] [-sdc FILE] [-lib FILE].. [-lef FILE]..
#        [-parameter NAME=VALUE].. RTL..
set out_dir    build/synth
set threads    4
set sdc_file   constraints/func.sdc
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
