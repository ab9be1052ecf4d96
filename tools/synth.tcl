lassign $argv top out_dir sdc_file
set sources [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# SLVT is left to the router's repair, which is held to the specification's share.
foreach vt {LVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The SRAM views set ns and pF, so they come after the cells, which set ps and fF.
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
if {[info exists ::env(MACRO_LIBS)]} {
  foreach view $::env(MACRO_LIBS) {
    read_liberty $view
  }
}

# CELL CHOICE
# DFFHQx4 has no scan twin, and scan flops, clock gates and latches are placed by the flow, not here.
# DFFASRHQN stays free for the flops with an asynchronous reset, the synchronizers and the PLL release flop.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQ* DHL* DLL*
  SDF* ICG*
}

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 4

# DESIGN
# Hardened blocks and black boxes of a level stay instances, timed by their views.
set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
  foreach module $::env(BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -effort high -stages $out_dir/stages

# RESULTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
