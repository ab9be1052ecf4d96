set results $::env(CPR_TOP_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7

# DESIGN
read_db $results/cts.odb
source flow/cpr_top/libraries.tcl
set_mode func
set ::clock_tree_built 1
read_sdc constraints/cpr_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source flow/cpr_top/shift_mode.tcl
source $platform/setRC.tcl

# Signals stay on M2 to M7 (M1 for pin access only), because M8 and M9 carry the bump grid. The halves of the fusion
# engine exchange about 700 nets across the centre line, where only the channel above the PLL halo and the strip above
# the partitions have horizontal tracks, so the layers keep a tenth of their tracks in reserve and no more.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10

# GLOBAL ROUTE
set reports $results/reports
global_route -congestion_report_file $reports/route_congestion.rpt -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
repair_design -slew_margin 15
repair_timing -setup -hold -hold_margin 10
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt
set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing -extract_args "-ext_model_file $platform/rcx_patterns.rules"

# FILL
# Each threshold flavor has its own implant layer, so every flavor needs its own fillers.
set fillers {}
foreach flavor {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect
check_placement

# SAVE
# Database and DEF are written before extraction, which drops the router's patches.
write_db $results/route.odb
write_def $results/route.def

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/route_hold.rpt
report_clock_latency -clock clk_core > $reports/route_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt

set block [ord::get_db_block]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cell_count
}
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set drc [open $reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}
set summary [open $reports/route_summary.rpt w]
puts $summary [format "wns %.3f ns" [expr {[worst_slack -max] / 1000.0}]]
puts $summary [format "tns %.3f ns" [expr {[total_negative_slack -max] / 1000.0}]]
puts $summary [format "hold %.3f ns" [expr {[worst_slack -min -scene fast] / 1000.0}]]
puts $summary [format "shift hold %.3f ns" [expr {[worst_slack -min -scene shift_fast] / 1000.0}]]
puts $summary [format "cells %d, %.0f um2" $cell_count $cell_area]
puts $summary "router violations $violations"
close $summary
