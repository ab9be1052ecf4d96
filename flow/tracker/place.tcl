source [file dirname [info script]]/setup.tcl
load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $place_density

# PORT BUFFERS AND REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement

# REPORTS
file mkdir $build/reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  > $build/reports/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $build/reports/place_hold.rpt
report_design_area > $build/reports/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt

write_summary $build/reports/place_summary.rpt

save_stage place
