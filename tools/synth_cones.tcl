# ------------------------------------------------------------------
# synth_cones.tcl    gatesyn remapping of the recovery round's cones
# ------------------------------------------------------------------

# Words: -out DIR -cones FILE -sdc FILE [-threads N] [-lib FILE]..
#        [-lef FILE].. [-rc FILE] [-dont-use-list FILE].. [-effort E]
set out_dir    {}
set cone_file  {}
set sdc_file   {}
set threads    4
set rc_file    {}
set effort     medium
set dont_use_lists {}
set libraries  {}
set lefs       {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  switch -- $word {
    -out       { set out_dir [lindex $argv [incr index]] }
    -cones     { set cone_file [lindex $argv [incr index]] }
    -sdc       { set sdc_file [lindex $argv [incr index]] }
    -threads   { set threads [lindex $argv [incr index]] }
    -rc        { set rc_file [lindex $argv [incr index]] }
    -effort    { set effort [lindex $argv [incr index]] }
    -lib       { lappend libraries [lindex $argv [incr index]] }
    -lef       { lappend lefs [lindex $argv [incr index]] }
    -dont-use-list { lappend dont_use_lists [lindex $argv [incr index]] }
    default    { error "synth_cones.tcl: unknown word $word" }
  }
}
if {$out_dir eq "" || $cone_file eq "" || $sdc_file eq "" || ![llength $libraries]} {
  error "synth_cones.tcl: -out, -cones, -sdc and libraries are needed"
}
file mkdir $out_dir
set_thread_count $threads

# ==================================================================
# Libraries
# ==================================================================

# Every flavour is read, so that the cells of the cones are known by
# their function; only RVT cells may be mapped.
foreach library $libraries {
  read_liberty $library
}
read_lef -tech [lindex $lefs 0]
foreach lef [lrange $lefs 1 end] {
  read_lef $lef
}
if {$rc_file ne ""} {
  source $rc_file
}

# ==================================================================
# Cells
# ==================================================================

# Cones hold logic alone: no register, clock gate, tie or hold cell may
# come in, and the buffers are left to layout repair.
set_dont_use {
  DFF* SDF* DHL* DLL* ICG* ASYNC*
  HB* TIE* CKINV* TAPCELL* FILLER* DECAP*
  *xp33_ASAP7_*
  *_ASAP7_75t_L *_ASAP7_75t_SL
}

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
    error "synth_cones.tcl: no cell is listed in $list_file"
  }
  set_dont_use -quiet $banned
  puts "synthesis: [llength $banned] cells barred by $list_file"
}

# ==================================================================
# Cones
# ==================================================================

# The cone netlist is read as a text to be built anew, cell by cell, and
# its ports keep their names with no buffer between them.
set_design_rules -rebuild cells
read_rtl -top tbe_cones $cone_file
set_port_buffer -none
set_layout_estimate -no_port_buffers

read_sdc $sdc_file

synthesize -effort $effort -stages $out_dir/stages

# ==================================================================
# Results
# ==================================================================

write_netlist $out_dir/cones.v
report_results              > $out_dir/results.txt
report_cell_usage -flat     > $out_dir/cell_usage.txt
report_checks -path_count 4 > $out_dir/checks.txt
report_wns -max             > $out_dir/wns.txt
