# ------------------------------------------------------------------
# kit.tcl    ASAP7 kit files and stage loading
# ------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)

# The router's own commands stand behind procedures of the tool set
if {[info exists ::env(ROUTER_PROCS)]} {
  source $::env(ROUTER_PROCS)
}
set flow_build   $::env(FLOW_BUILD)
set lib_dir      $platform_dir/lib/NLDM

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lef  $platform_dir/lef/fakeram_256x128.lef

# Slow corner: SS, 0.63 V, 100 C
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/fakeram_256x128.lib

set sram_master  fakeram_256x128
set site_name    asap7sc7p5t
set tap_master   TAPCELL_ASAP7_75t_R

# ------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------

proc read_kit_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_kit_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::sram_lef
}

# M8 and M9 carry only the grid, and the kit's wire table leaves them
# without resistance, which stops grid analysis.
proc set_kit_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc load_stage {odb} {
  read_kit_libraries
  read_db $odb
  read_sdc $::env(FUNC_SDC)
  set_kit_parasitics
}

# Cells that the repair steps must not bring in: plain flops without a
# scan twin, scan flops outside the swap, latches and clock gates.
proc set_flow_dont_use {} {
  set_dont_use {DFFHQx4_* DFFLQ* DFFASR* SDF* ICG* DHL* DLL*}
}

# Scan twin of a plain flip-flop, or an empty string
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}
