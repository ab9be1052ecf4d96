source [file dirname [info script]]/flat_setup.tcl
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# SLACK BY CORNER
set failed 0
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
