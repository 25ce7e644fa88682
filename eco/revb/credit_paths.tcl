# ------------------------------------------------------------------
# credit_paths.tcl    setup of each lane's credit paths in revision B
# ------------------------------------------------------------------

# Reports, at SS on the sign-off extractor's parasitics, the worst setup
# slack through each lane's credit flip-flop and from its older_outstanding
# flip-flop, with the endpoints, and the worst slew on a net of the fix.
# It judges nothing: the figures go to the run record.

source flow/kit.tcl
source flow/settings.tcl
source flow/corners.tcl

set ::corners [list slow]
define_corners slow
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
read_sdc_after_tree
set block [ord::get_db_block]

# The older_outstanding flip-flop of each lane, from the spare map
set older {}
set map [open $::env(SPARE_MAP)]
foreach line [split [read $map] "\n"] {
  if {[regexp {^(spare_\S+)\s+u_lane(\d)\.u_link\.older_outstanding\s} $line -> flop lane]} {
    dict set older $lane $flop
  }
}
close $map
if {[dict size $older] != 8} {
  error "the spare map names [dict size $older] older_outstanding flip-flops, not 8"
}

proc worst {pins} {
  set path [lindex [find_timing_paths -path_delay max {*}$pins] 0]
  if {$path eq ""} {
    error "no setup path $pins"
  }
  return [format "%8.1f ps  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

puts [format "credit paths  setup WNS %.1f ps" [worst_slack -max]]
foreach lane {0 1 2 3 4 5 6 7} {
  set credit [get_pins "u_lane${lane}.credit_q\$_SDFF_PP0_/QN"]
  set launch [get_pins "[dict get $older $lane]/CLK"]
  puts "credit paths  lane $lane credit [worst [list -through $credit]]"
  puts "credit paths  lane $lane older  [worst [list -from $launch]]"
}

set worst_slew 0.0
set worst_net ""
set nets [open $::env(FIX_NETS)]
foreach name [split [string trim [read $nets]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "fix net $name is not in the layout"
  }
  if {[$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_net $name
    }
  }
}
close $nets
puts [format "credit paths  worst slew on a fix net %.1f ps on %s" $worst_slew $worst_net]
