set results $::env(CPR_TOP_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set reports $results/reports
set started [clock seconds]

# DESIGN
read_db $results/eco.odb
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
source flow/cpr_top/eco_steps.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# SCAN ENABLE NETS OVER THE SLEW LIMIT
# The ECO's new flops took the scan enable net of their nearest old flop, and the stage holds old
# nets, so a net that gained many of them misses the slew limit. Its new flops' SE pins are handed
# to buffers in groups of nearby pins, one buffer a group.
with_output_to_variable slew_report { report_check_types -max_slew -violators }
set late_pins {}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)/SE\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> inst_name]} continue
  set inst [$block findInst [string map {\\ ""} $inst_name]]
  if {$inst eq "NULL"} { error "eco: no instance $inst_name in the slew report" }
  set iterm [$inst findITerm SE]
  dict lappend late_pins [[$iterm getNet] getName] $iterm
}
puts "eco: [llength [concat {*}[dict values $late_pins]]] scan enable pins on [dict size $late_pins] nets over the slew limit"

# Pins are grouped by 20 um squares, at most 12 a group.
set group_size 12
set square [ord::microns_to_dbu 20]
remove_fillers
global_route -start_incremental
set buffers {}
set touched {}
dict for {net_name iterms} $late_pins {
  set squares {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend squares "[expr {$x / $square}] [expr {$y / $square}]" $iterm
  }
  dict for {key members} $squares {
    for {set first 0} {$first < [llength $members]} {incr first $group_size} {
      set group [lrange $members $first [expr {$first + $group_size - 1}]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        set inst [$iterm getInst]
        lappend pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/SE]
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set place [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins -location $place \
                    -buffer_name eco_scan_enable_[llength $buffers] -net_name eco_scan_enable_net_[llength $buffers]]
      if {[catch {$buffer getName} name]} { set name [get_full_name $buffer] }
      lappend buffers $name
    }
  }
  dict set touched $net_name 1
}
puts "eco: [llength $buffers] scan enable buffers"

# Only the new buffers move in legalization.
legalize_only $buffers

# REROUTE
set touched [add_cell_nets $touched $buffers]
lassign [split $signal_layers -] bottom_layer top_layer
set drc_count [route_nets_again $touched "scan enable buffers" eco_scan_enable]
set antenna_count [check_antennas -report_file $reports/eco_scan_enable_antenna.rpt]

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
write_db $results/eco.odb
write_def $results/eco.def

# REPORTS
# Slew is judged on this session's extraction, which lies near sign-off's on short nets. Slack is
# left to flat timing and sign-off, whose extraction of the long channel wires differs from this one.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
set summary [open $reports/eco_summary.rpt a]
puts $summary "scan_enable_buffers [llength $buffers]"
puts $summary "scan_enable_nets_rerouted [dict size $touched]"
puts $summary "drc_after_scan_enable $drc_count"
puts $summary "antenna_after_scan_enable $antenna_count"
puts $summary "scan_enable_run_s [expr {[clock seconds] - $started}]"
close $summary
