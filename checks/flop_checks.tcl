# ------------------------------------------------------------------
# flop_checks.tcl    flop checks for the scan and reset benches
# ------------------------------------------------------------------

# tclsh checks/flop_checks.tcl CHAIN_FILE UNRESET_FILE rtl|netlist|scan OUTPUT

lassign $argv chain_file unreset_file mode output
if {[llength $argv] != 4 || $mode ni {rtl netlist scan}} {
  puts stderr "usage: flop_checks.tcl CHAIN_FILE UNRESET_FILE rtl|netlist|scan OUTPUT"
  exit 2
}

# ------------------------------------------------------------------
# Registers without reset
# ------------------------------------------------------------------

set unreset_patterns {}
set file [open $unreset_file]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend unreset_patterns [lindex $line 0]
  set pattern_used([lindex $line 0]) 0
}
close $file

# ------------------------------------------------------------------
# Flops and their clocks
# ------------------------------------------------------------------

# A flop is named after its register bit with a suffix for its kind,
# such as u_lane0.u_link.outstanding[2]$_SDFF_PP0_.
set flops {}
set file [open $chain_file]
foreach line [split [read $file] \n] {
  if {[regexp {^chain\s+(\d+)\s+(\S+)} $line -> chain clock]} {
    set clock_of_chain($chain) $clock
  } elseif {[regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\d+)\s*$} $line -> chain position name inversions]} {
    lappend flops [list $chain [string map {\\[ [ \\] ]} $name] $position $inversions]
  }
}
close $file

if {[llength $flops] == 0} {
  puts stderr "flop_checks: no flops in $chain_file"
  exit 1
}

# ------------------------------------------------------------------
# Scan bench include
# ------------------------------------------------------------------

# Each flop's content after a shift follows from its place in the list,
# so a flop listed in the wrong place is found by name.
if {$mode eq "scan"} {
  set out [open $output w]
  puts $out "// Written by checks/flop_checks.tcl from $chain_file"
  puts $out "task automatic check_flop_contents();"
  foreach flop $flops {
    lassign $flop chain name position inversions
    puts $out "  flop_content($chain, $position, $inversions, dut.\\$name .QN, \"$name\");"
  }
  puts $out "endtask"
  close $out
  puts "flop_checks: [llength $flops] scan flops listed"
  exit 0
}

set checked(clk_pipe) {}
set checked(clk_ring) {}
set unreset_count 0
foreach flop $flops {
  lassign $flop chain name
  if {![info exists clock_of_chain($chain)]} {
    puts stderr "flop_checks: chain $chain has no header"
    exit 1
  }
  set clock $clock_of_chain($chain)
  if {$clock ni {clk_pipe clk_ring}} {
    puts stderr "flop_checks: chain $chain on clock $clock"
    exit 1
  }
  regsub {\$_[A-Z0-9_]+_$} $name {} bit_name
  regsub {\[\d+\]$} $bit_name {} register

  set excused 0
  foreach pattern $unreset_patterns {
    if {[string match $pattern $register]} {
      set excused 1
      incr pattern_used($pattern)
      break
    }
  }
  if {$excused} {
    incr unreset_count
    continue
  }

  if {$mode eq "netlist"} {
    lappend checked($clock) [list "\\$name .QN" $bit_name]
  } elseif {![info exists register_clock($register)]} {
    set register_clock($register) $clock
    lappend checked($clock) [list $register $register]
  } elseif {$register_clock($register) ne $clock} {
    puts stderr "flop_checks: $register has bits on both clocks"
    exit 1
  }
}

# A stale pattern would hide nothing, but it means the list no longer
# follows the design.
foreach pattern $unreset_patterns {
  if {$pattern_used($pattern) == 0} {
    puts stderr "flop_checks: unreset pattern $pattern matches no flop"
    exit 1
  }
}

# ------------------------------------------------------------------
# Bench include
# ------------------------------------------------------------------

set out [open $output w]
puts $out "// Written by checks/register_list.tcl from $chain_file"
puts $out "localparam int PIPE_REGISTERS    = [llength $checked(clk_pipe)];"
puts $out "localparam int RING_REGISTERS    = [llength $checked(clk_ring)];"
puts $out "localparam int UNRESET_FLOPS     = $unreset_count;"
puts $out ""

puts $out "task automatic check_registers(input bit pipe_domain, input bit ring_domain);"
foreach {clock flag} {clk_pipe pipe_domain clk_ring ring_domain} {
  puts $out "  if ($flag) begin"
  foreach entry $checked($clock) {
    lassign $entry path label
    puts $out "    if (\$isunknown(dut.$path)) register_unknown(\"$label\");"
  }
  puts $out "  end"
}
puts $out "endtask"

# Registers of the RTL are made unknown before a reset of their domain
# alone. A released variable keeps the forced value until its next
# assignment, which only the reset may give.
if {$mode eq "rtl"} {
  foreach {clock task_name} {clk_pipe unknown_pipe_registers clk_ring unknown_ring_registers} {
    puts $out ""
    puts $out "task automatic ${task_name}();"
    foreach entry $checked($clock) {
      set path [lindex $entry 0]
      puts $out "  force dut.$path = 'x;"
      puts $out "  release dut.$path;"
    }
    puts $out "endtask"
  }
}
close $out

puts "flop_checks: [llength $checked(clk_pipe)] pipe and [llength $checked(clk_ring)] ring\
  [expr {$mode eq "rtl" ? "registers" : "flops"}] to check, $unreset_count flops without reset"
