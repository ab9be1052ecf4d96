source [file dirname [info script]]/setup.tcl
load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well ahead of the flops, which costs
# hold buffers at every SRAM input. The SRAM clock entries leave the clock net for the build and get
# a buffer of their own in the register tree afterwards. An SRAM port behind a clock gate enters at
# the gate's clock pin, and the gate stays on the port.
proc clock_entry {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm CLK]
  }
  return $iterm
}

set sram_clock_entries {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set entries {}
  foreach pin {rclk wclk} {
    set entry [clock_entry [$inst findITerm $pin]]
    if {[lsearch -exact $entries $entry] < 0} {
      lappend entries $entry
    }
  }
  foreach entry $entries {
    $entry disconnect
  }
  lappend sram_clock_entries $inst $entries
}

# TREE
# The platform prices clock wires at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_tree_cells -max_slew $clock_slew_aim -max_skew $clock_skew_limit
set_propagated_clock [all_clocks]

# SRAM CLOCK BUFFERS
# Each SRAM gets a clock buffer of its own beside its clock pins, fed from the net above the leaf
# buffer of the nearest flop. The SRAM is then clocked with the flops, and the long wire to its
# pins stays off the flops' leaf, whose slew it would spoil.
set buffer_master [[ord::get_db] findMaster $clock_buffer]
# The nets from a flop's clock pin up to the root, or an empty list for a flop behind a clock gate,
# whose enable an SRAM must never share.
proc clock_nets_above {flop} {
  set nets {}
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} { return {} }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

# A gate on an SRAM port drives the port's large clock pin, so it takes a stronger size, and it is
# fed one level higher in the tree to make up for its own delay.
set gate_master [[ord::get_db] findMaster $sram_gate_cell]
if {$gate_master eq "NULL"} { error "no cell $sram_gate_cell for the SRAM clock gates" }
set index 0
foreach {sram entries} $sram_clock_entries {
  set pin_box [[$sram findITerm rclk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest ""
  set best 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest ne "" && $distance >= $best} continue
    set nets [clock_nets_above $inst]
    if {[llength $nets] < 3} continue
    set nearest $inst
    set nearest_nets $nets
    set best $distance
  }

  set gated [string match ICG* [[[[lindex $entries 0] getInst] getMaster] getName]]
  set feed_net [lindex $nearest_nets [expr {$gated ? 2 : 1}]]

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    $entry connect $net
    if {$gated} {
      [$entry getInst] swapMaster $gate_master
    }
  }
  $buffer setLocation [expr {$pin_x + round(2 * $macro_halo * $dbu)}] [expr {$pin_y}]
  $buffer setPlacementStatus PLACED
  puts "[$sram getName] is clocked by clkbuf_sram_$index from [$feed_net getName], above the leaf of [$nearest getName]"
  incr index
}
global_connect
repair_clock_tree

# REPAIR BEHIND THE TREE
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  > $build/reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $build/reports/cts_hold.rpt
report_clock_skew > $build/reports/cts_skew.rpt
report_design_area > $build/reports/cts_area.rpt
write_summary $build/reports/cts_summary.rpt

save_stage cts
