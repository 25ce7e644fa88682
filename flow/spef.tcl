# ------------------------------------------------------------------
# spef.tcl    parasitics of a final layout for its timing report
# ------------------------------------------------------------------

source flow/kit.tcl

read_kit_lefs
read_def $::env(SPEF_DEF)

# Cut resistance as the platform's wire table gives it, in ohms
set table [open $platform_dir/setRC.tcl]
foreach line [split [read $table] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $table

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SPEF_RULES)
write_spef $::env(SPEF_OUT)
