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
set_propagated_clock [all_clocks]
source flow/cpr_top/shift_mode.tcl
source $platform/setRC.tcl
set signal_layers M2-M7
set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment $signal_layers 0.10
set block [ord::get_db_block]
source flow/cpr_top/eco_steps.tcl

# NEW FLOPS BY CLOCK LEAF
# The ECO stage hung each new flop on the leaf of a nearby old flop, so the leaves of the fusion's
# new stages carry up to twice their load and miss the clock slew limit. Each such leaf gets
# parallel leaves: copies of its buffer, fed from the same net, which take the new flops in groups
# of nearby flops. One copy for all of a leaf's new flops drove 86 of them over 20 um and missed the
# limit at TT (77.5 ps against 60, run eco-top-02); the tree's own leaves drive 16 to 41 flops.
set group_size 24

# Halves a list of flops across the longer side of their bounding box until each part holds at most
# group_size flops. Ties in position are ordered by name, so the split repeats exactly.
proc split_flops {flops limit} {
  if {[llength $flops] <= $limit} { return [list $flops] }
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach inst $flops { lappend keyed [list [lindex [$inst getLocation] $axis] [$inst getName] $inst] }
  set sorted {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $keyed]] { lappend sorted [lindex $entry 2] }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_flops [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_flops [lrange $sorted $half end] $limit]]
}
set patch [open $::env(ECO_PATCH)]
set new_flops {}
foreach line [split [read $patch] \n] {
  if {[lrange $line 0 1] eq {register add}} { lappend new_flops [lindex $line 2] }
}
close $patch
set leaves {}
foreach name $new_flops {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: new flop $name is not in the database" }
  set net [[$inst findITerm CLK] getNet]
  dict lappend leaves [$net getName] $inst
}

remove_fillers
global_route -start_incremental
set buffers {}
set touched {}
dict for {net_name flops} $leaves {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "eco: clock leaf $net_name has no driver" }
  set master [[$driver getInst] getMaster]
  if {![string match BUF* [$master getName]]} {
    puts "eco: clock leaf $net_name is driven by [[$driver getInst] getName] ([$master getName]) and keeps its new flops"
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  foreach group [split_flops $flops $group_size] {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lappend pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set place [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
    set buffer [insert_buffer -buffer_cell [$master getName] -load_pins $pins -location $place \
                  -buffer_name eco_clock_leaf_[llength $buffers] -net_name eco_clock_leaf_net_[llength $buffers]]
    if {[catch {$buffer getName} name]} { set name [get_full_name $buffer] }
    set input [[$block findInst $name] findITerm A]
    $input disconnect
    $input connect $parent
    lappend buffers $name
  }
  dict set touched $net_name 1
  dict set touched [$parent getName] 1
}
puts "eco: [llength $buffers] parallel clock leaves for [llength $new_flops] new flops"

# Only the new buffers move in legalization.
legalize_only $buffers

# REROUTE
set touched [add_cell_nets $touched $buffers]
lassign [split $signal_layers -] bottom_layer top_layer
set drc_count [route_nets_again $touched "clock leaves" eco_clock_leaves]
set antenna_count [check_antennas -report_file $reports/eco_clock_leaves_antenna.rpt]

# Legalizes the cells in $changed (names), with every other cell locked, stops the stage if any
# other cell moved, and routes again the nets of changed cells. Returns the count of nets routed
# again and the markers after the route.
proc route_changed_cells {changed as_routed label} {
  global block
  legalize_only $changed
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name in $changed || [lrange [dict get $as_routed $name] 1 2] eq [$inst getLocation]} continue
    error "eco: legalization moved $name, which the $label did not change"
  }
  global_route -start_incremental
  set nets [add_cell_nets {} $changed]
  return [list [dict size $nets] [route_nets_again $nets $label eco_clock_leaves]]
}

# Masters and places of every cell as routed, and the objects held by dont_touch.
proc record_cells {} {
  global block
  set as_routed {}
  foreach inst [$block getInsts] {
    dict set as_routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $as_routed
}
proc release_held {held} {
  foreach object $held { $object setDoNotTouch 0 }
}

# SETUP ON THE NEW LOGIC
# The new flops' parallel leaves bring their clock earlier, which left paths into them a few ps
# short in flat timing. Cells that the ECO added (named eco_* by the stage), clock buffers aside,
# may be sized on extracted routes, on failing paths alone, every other cell and every net is held,
# and only the nets of changed cells are routed again. Sizing every new cell moved an old neighbour
# in legalization (run eco-top-02), so a moved cell that was not sized stops the stage.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set as_routed [record_cells]
set held {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] && ![string match eco_clock_leaf_* [$inst getName]]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
foreach net [$block getNets] {
  $net setDoNotTouch 1
  lappend held $net
}
repair_timing -setup -few_cells -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_cell_moves \
  -setup_margin 5
release_held $held
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $as_routed $name]} { error "eco: the setup repair added $name" }
  if {[lindex [dict get $as_routed $name] 0] ne [[$inst getMaster] getName]} { lappend resized $name }
}
puts "eco: [llength $resized] new cells sized for setup"
lassign [route_changed_cells $resized $as_routed sizing] resized_nets drc_count

# HOLD ON SCAN HOPS
# The parallel leaves also bring a new flop's clock up to 48 ps ahead of the old leaf of its chain
# neighbour, so a hop from it, QN straight into the neighbour's SI, missed hold at FF by 0.2 ps in
# flat timing (run eco-top-03). Hold is repaired with every cell held and only the nets into SI
# pins free, so that new buffers go on scan hops alone, whose setup has hundreds of ps to spare.
# The margin covers the difference between this session's extraction and flat timing.
set scan_hold_margin 15
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set as_routed [record_cells]
set scan_nets {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL"} { dict set scan_nets [[$si getNet] getName] 1 }
}
set held {}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
  lappend held $inst
}
foreach net [$block getNets] {
  if {[dict exists $scan_nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
}
puts "eco: worst hold before the scan hop repair: [format %.1f [worst_slack -min]] ps"
repair_timing -hold -hold_margin $scan_hold_margin
release_held $held
set hold_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $as_routed $name]} { lappend hold_buffers $name; continue }
  if {[lindex [dict get $as_routed $name] 0] ne [[$inst getMaster] getName]} { error "eco: the hold repair changed $name" }
}
puts "eco: [llength $hold_buffers] hold buffers on scan hops"
set hold_nets 0
if {[llength $hold_buffers]} {
  lassign [route_changed_cells $hold_buffers $as_routed "hold repair"] hold_nets drc_count
}
set antenna_count [check_antennas -report_file $reports/eco_clock_leaves_antenna.rpt]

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
set summary [open $reports/eco_summary.rpt a]
puts $summary "clock_leaf_buffers [llength $buffers]"
puts $summary "clock_leaf_nets_rerouted [dict size $touched]"
puts $summary "drc_after_clock_leaves $drc_count"
puts $summary "antenna_after_clock_leaves $antenna_count"
puts $summary "setup_sized_cells [llength $resized]"
puts $summary "setup_sized_nets_rerouted $resized_nets"
puts $summary "scan_hold_buffers [llength $hold_buffers]"
puts $summary "scan_hold_nets_rerouted $hold_nets"
puts $summary "clock_leaves_run_s [expr {[clock seconds] - $started}]"
close $summary
