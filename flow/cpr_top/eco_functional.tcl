set results $::env(CPR_TOP_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set reports $results/reports
file mkdir $reports
set started [clock seconds]
set hold_margin 5
set scan_exclude {*sync*}

# DESIGN
read_db $::env(ECO_DB)
source flow/cpr_top/libraries.tcl
set_mode func
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source flow/cpr_top/shift_mode.tcl
source $platform/setRC.tcl
set signal_layers M2-M7
set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment $signal_layers 0.10
set block [ord::get_db_block]
set db [ord::get_db]

proc slack_figures {} {
  set figures {}
  foreach scene {slow fast shift_slow shift_fast} {
    lappend figures setup_$scene [format %.1f [worst_slack -max -scene $scene]]
    lappend figures hold_$scene [format %.1f [worst_slack -min -scene $scene]]
  }
  return $figures
}

# The final parasitics of release 1.0 give the slack before the change.
read_spef $::env(ECO_SPEF)
set slack_before [slack_figures]
puts "eco slack before (ps): $slack_before"

# Only the clk_core chains hold flops of the fusion engine.
set chain_ports {33 34 35}
set eco_density 0.50
proc eco_save {} {
  global results
  write_db $results/eco.odb
  write_def $results/eco.def
}
source flow/eco_patch.tcl
