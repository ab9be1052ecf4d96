source [file dirname [info script]]/setup.tcl
load_stage $::env(POWER_STAGE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Activity of partition 0 in the testbench's workload run on this stage's netlist
read_vcd -scope cpr_tb/dut/u_tracker_0 $::env(POWER_VCD)
report_power -corner typical > $build/reports/power_$::env(POWER_STAGE).rpt
report_power -corner typical -instances [get_cells -filter "ref_name =~ fakeregfile*"] >> $build/reports/power_$::env(POWER_STAGE).rpt
