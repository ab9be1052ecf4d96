set results $::env(CPR_TOP_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set hold_margin 5

# DESIGN
read_db $::env(ECO_DB)
source flow/cpr_top/libraries.tcl
set_mode func
set ::clock_tree_built 1
read_sdc constraints/cpr_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source flow/cpr_top/shift_mode.tcl
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10

# PARASITICS
# The routed DEF is extracted in a session of its own by the extractor that sign-off runs (flow/cpr_top/spef.tcl).
# ASAP7 has one set of extraction rules, so one SPEF serves both corners of both modes.
set reports $results/reports
read_spef $::env(ECO_SPEF)

proc hold_by_scene {} {
    lmap scene {slow fast shift_slow shift_fast} { format "%s %.1f" $scene [worst_slack -min -scene $scene] }
}
set before [hold_by_scene]
puts "eco hold before: [join $before {, }] ps"
report_checks -path_delay min -scene shift_fast -group_path_count 5 -format end > $reports/eco_hold_before.rpt

# CELLS AS ROUTED
set block [ord::get_db_block]
remove_fillers
set as_routed {}
foreach inst [$block getInsts] {
    dict set as_routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# REPAIR
# Slew keeps a margin of 10%, because the nets that the repair adds or moves are judged on estimated wires.
# Hold is repaired only where some scene misses the margin, since the repair pads paths that already meet it.
# Cells that the repair left as they were are locked through legalization, so only new and resized cells move.
global_route -start_incremental
repair_design -slew_margin 10
if {[tcl::mathfunc::min {*}[lmap entry $before { lindex $entry 1 }]] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}
# WIDE WIRES
# A net that still misses the slew limit less the margin runs up a channel between partitions, where no row takes a
# buffer and the driver is already the strongest. It gets wires of twice the width and spacing. The kit's limit is
# 320 ps, and a design limit 10% below it makes the report list these nets.
set_max_transition 288 [current_design]
with_output_to_variable slew_report { report_check_types -max_slew -violators }
set_max_transition 320 [current_design]
set wide_nets {}
foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set net [get_nets -of_objects [get_pins $pin_name]]
    if {$net ne ""} { dict set wide_nets [get_full_name $net] 1 }
}
if {[dict size $wide_nets] && [$block findNonDefaultRule wide_channel] eq "NULL"} {
    create_ndr -name wide_channel -width *2 -spacing *2
}
foreach name [dict keys $wide_nets] {
    assign_ndr -ndr wide_channel -net $name
}
puts "eco: [dict size $wide_nets] nets get wide wires"

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $as_routed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $as_routed $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Every net on a cell that is new, resized or moved loses its wire and is routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $as_routed $name] && [dict get $as_routed $name] eq $now} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach name [dict keys $wide_nets] {
    dict set touched $name [$block findNet $name]
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# DETAILED ROUTE
if {[dict size $touched]} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_drc.rpt
}

# FILL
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
# Both are written ahead of the extraction for the reports.
write_db $results/eco.odb
write_def $results/eco.def

# REPORTS
if {[dict size $touched]} { extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules }
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/eco_setup.rpt
report_checks -path_delay min -scene shift_fast -group_path_count 5 -format end > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.rpt
set summary [open $reports/eco_summary.rpt w]
puts $summary [format "wns %.3f ns" [expr {[worst_slack -max] / 1000.0}]]
puts $summary [format "tns %.3f ns" [expr {[total_negative_slack -max] / 1000.0}]]
foreach entry [hold_by_scene] {
    puts $summary [format "hold %s %.3f ns" [lindex $entry 0] [expr {[lindex $entry 1] / 1000.0}]]
}
close $summary
