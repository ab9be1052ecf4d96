source [file dirname [info script]]/flat_setup.tcl
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# CLOCK GATES
# A flop behind a clock gate is timed only where the gate passes the mode's clock, and a timer may
# stop the edge at a gate whose enable or test enable is held by case analysis.
set failed 0
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
foreach gate $gates {
    with_output_to_variable text [list report_arrival -scene [lindex $corners 0] [get_pins [get_full_name $gate]/GCLK]]
    if {![regexp {\(\S+ \^\) r [-0-9.]+:[-0-9.]+} $text]} {
        puts "FAIL: no clock edge passes the clock gate [get_full_name $gate]"
        set failed 1
    }
}
puts [format "clock gates: %d, each passing the %s clock" [llength $gates] $mode]
if {[llength $gates] == 0} {
    puts "FAIL: no clock gate was found"
    set failed 1
}

# SLACK BY CORNER
foreach corner $corners {
    set setup [expr {[worst_slack -max -scene $corner] / 1000.0}]
    set total [expr {[total_negative_slack -max -scene $corner] / 1000.0}]
    set hold [expr {[worst_slack -min -scene $corner] / 1000.0}]
    report_checks -path_delay max -scene $corner -group_path_count 5 -fields {slew cap fanout} > $reports/${mode}_${corner}_setup.rpt
    report_checks -path_delay min -scene $corner -group_path_count 5 -fields {slew cap fanout} > $reports/${mode}_${corner}_hold.rpt
    set verdict pass
    if {$setup < 0 || $hold < 0} {
        set verdict FAIL
        set failed 1
    }
    puts [format "flat %s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns: %s" $mode $corner $setup $total $hold $verdict]
}
if {$failed} { exit 1 }
