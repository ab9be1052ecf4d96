set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $::env(BUILD_DIR)
source [file dirname [info script]]/settings.tcl

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# A view is written in a session of its own corner, since a session with several corners gives
# every view the slow clock-to-output.
set corner_codes {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
  set corner_codes [list $::env(VIEW_CORNER) [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $corner_codes]
foreach {corner code} $corner_codes {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }

  # The SRAMs have a typical view only, which serves both corners and is derated in the constraints.
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* *_ASAP7_75t_SL
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*
}

# Reads a saved stage with the flow's constraints. Scan enable stays free in the flow so that the
# shift paths get hold repair; sign-off holds it by case analysis in each mode.
proc load_stage {stage} {
  global build platform
  read_db $build/$stage.odb
  source $platform/setRC.tcl
  read_constraints
}

# Port budgets count from the mean clock arrival, which the constraints measure once the tree stands.
proc read_constraints {} {
  read_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  write_verilog $build/$stage.v
}

# Figures for the run table: slack in ns at both corners, cells and area without taps and fill.
proc write_summary {file} {
  set cells 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set summary [open $file w]
  puts $summary [format "wns_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
  puts $summary [format "tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  puts $summary [format "hold_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
  puts $summary [format "cells %d" $cells]
  puts $summary [format "cell_area_um2 %.1f" $area]
  puts $summary [format "util %.3f" [rsz::utilization]]
  close $summary
}
