set results $::env(CPR_TOP_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7

# DESIGN
read_db $results/floorplan.odb
source flow/cpr_top/libraries.tcl
read_sdc constraints/cpr_top_func.sdc
# Scan enable stays free in the flow, so that it gets a buffer tree and the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/cpr_top/scan_chains.tcl

# PORT BUFFERS AND REPAIR
# Every switching port gets a buffer of its own, the symbol ports in the strip above the partitions. Slew keeps a
# margin, because sign-off extracts the long channel wires on M3 slower than the router's estimate.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 15
repair_timing -setup -repair_tns 100

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
set reports $results/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_cell_usage > $reports/place_cells.rpt

# Utilization counts the standard cells against the rows that are left for them.
set block [ord::get_db_block]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cell_count
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set summary [open $reports/place_summary.rpt w]
puts $summary [format "wns %.3f ns" [expr {[worst_slack -max] / 1000.0}]]
puts $summary [format "tns %.3f ns" [expr {[total_negative_slack -max] / 1000.0}]]
puts $summary [format "hold %.3f ns" [expr {[worst_slack -min] / 1000.0}]]
puts $summary [format "util %.1f %% of the rows" [expr {100.0 * $cell_area / $row_area}]]
puts $summary [format "cells %d, %.0f um2" $cell_count $cell_area]
close $summary

# CONGESTION
global_route -verbose -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/place_congestion.rpt

# SAVE
write_db $results/place.odb
write_def $results/place.def
