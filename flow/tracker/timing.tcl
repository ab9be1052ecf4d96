source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage final
read_spef $::env(TIMING_SPEF)

# REPORTS
set summary [open $::env(TIMING_SUMMARY) w]
foreach corner {slow fast} {
  foreach {check kind} {setup max hold min} {
    puts $summary [format "%s_%s_ps %.1f" $check $corner [worst_slack -$kind -corner $corner]]
  }
}
close $summary
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  > $build/reports/timing_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $build/reports/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/timing_electrical.rpt
