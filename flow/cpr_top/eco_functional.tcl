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

# NEW CELLS AROUND THE PLL
# A new cell whose connections lie on both sides of the PLL starts inside its keep-out and is pushed
# to the nearest edge, so new cells piled up at the keep-out's north corners, where the clock trunk
# above the halo leaves a gcell three to five tracks. New cells keep clear of a 5 um ring around the
# north part of the keep-out, which moves the pile to gcells of full capacity. An 8 um ring pushed
# them far enough to leave more violations (run eco-top-02).
set halo 10.0
set ring 5
set pll_box [[$block findInst u_pll] getBBox]
lassign [lmap value [list [$pll_box xMin] [$pll_box xMax] [$pll_box yMax]] { ord::dbu_to_microns $value }] pll_left pll_right pll_top
set keep_left [expr {$pll_left - $halo}]
set keep_right [expr {$pll_right + $halo}]
set keep_top [expr {$pll_top + $halo}]
set eco_keep_clear [list \
  [list [expr {$keep_left - $ring}] [expr {$keep_top - 3 * $ring}] $keep_left [expr {$keep_top + $ring}]] \
  [list $keep_right [expr {$keep_top - 3 * $ring}] [expr {$keep_right + $ring}] [expr {$keep_top + $ring}]] \
  [list $keep_left $keep_top $keep_right [expr {$keep_top + $ring}]]]
set eco_place_args -routability_driven

# An old net that gains loads across the channel keeps its old length: the buffer that takes the new
# loads stands beside the old driver, and drives the long wire itself. Beside the loads, it left an
# old register's Q with 17 fF across the channel (201 ps), the worst path of run eco-top-02. Every
# buffer beside its driver crowded the routes there, so only loads more than 20 um away count. A
# reach of 40 um left two thirds of the long nets to the old drivers, and 675 markers.
set eco_split_reach 20
proc eco_save {} {
  global results
  write_db $results/eco.odb
  write_def $results/eco.def
}
source flow/eco_patch.tcl
