source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# GLOBAL ROUTE
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/route_drc.rpt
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

# Database and DEF are written before extraction, which drops the router's patches.
save_stage route

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  > $build/reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $build/reports/route_hold.rpt
report_clock_skew > $build/reports/route_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route_electrical.rpt
write_summary $build/reports/route_summary.rpt
