set results $::env(CPR_TOP_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7

# DESIGN
read_db $results/place.odb
source flow/cpr_top/libraries.tcl
set_mode func
read_sdc constraints/cpr_top_func.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
proc microns {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {microns} { return [ord::microns_to_dbu $microns] }
proc centre {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK ROOTS
set pll [$block findInst u_pll]
foreach term [[[$pll findITerm clk_out] getNet] getITerms] {
    if {[$term getInst] ne $pll} { set core_mux [$term getInst] }
}
set core_net [[$core_mux findITerm Y] getNet]
set bus_mux [[lindex [[[$block findBTerm hclk] getNet] getITerms] 0] getInst]
while {[string match BUF* [[$bus_mux getMaster] getName]]} {
    foreach term [[[$bus_mux findITerm Y] getNet] getITerms] {
        if {![$term isOutputSignal]} { set next [$term getInst] }
    }
    set bus_mux $next
}
set bus_net [[$bus_mux findITerm Y] getNet]
lassign [centre [$core_mux getBBox]] root_x root_y

# BRANCHES OFF THE CORE ROOT
# The partitions' clock pins and the neighbour outputs leave the net before the tree is built, because the builder
# would put the partitions on a macro tree of their own and treat the ports as plain loads. Synthesis drove one of the
# ports through a buffer, which goes.
set partition_pins {}
foreach term [$core_net getITerms] {
    if {[[[$term getInst] getMaster] getName] ne "tracker"} continue
    regexp {(\d+)$} [[$term getInst] getName] -> lane
    dict set partition_pins $lane $term
}
dict for {lane term} $partition_pins { $term disconnect }

set neighbour_ports {}
foreach name {clk_to_eq clk_to_dm} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    while {$net ne $core_net} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} { error "$name is driven by [$driver getName]" }
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        if {[llength [$net getITerms]] == 0 && $net ne [$port getNet]} { odb::dbNet_destroy $net }
        set net $next
    }
    $port disconnect
    lappend neighbour_ports $port
}

# TREES OF THE TOP'S FLOPS
# The builder finds both roots from the clocks and traces through the clock gates, so the flops behind a gate are
# balanced with the free ones. Named nets would each get a tree of their own, unbalanced with the others.
# Clock wires are priced at M5, where the platform's default is the resistance of M2.
set clock_buffer BUFx12_ASAP7_75t_L
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew 30
set top_roots [lmap term [$core_net getITerms] {
    if {[$term isOutputSignal]} continue
    set term
}]

# Places a clock buffer of our own, driving a new net, and returns both.
proc clock_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    $inst setLocation [dbu [expr {$x - [microns [[$inst getMaster] getWidth]] / 2}]] [dbu $y]
    $inst setPlacementStatus PLACED
    return [list $inst $net]
}

# PARTITION TRUNK
# One binary tree runs east and west in the channel above the PLL halo. Each node sits halfway between the nodes or pins
# that it drives, so every partition sees the same wire and buffers, and the near partitions take the same detour along
# the channel as the far ones.
set trunk_y [expr {[lindex [centre [[dict get $partition_pins 0] getBBox]] 1] - 6.0}]
set trunk_buffer BUFx12_ASAP7_75t_L
set own_cells {}
set pin_x {}
dict for {lane term} $partition_pins { dict set pin_x $lane [lindex [centre [$term getBBox]] 0] }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

lassign [clock_buffer trunk_root $trunk_buffer $root_x $trunk_y $core_net] inst trunk_net
lappend own_cells $inst
foreach {side lanes} {west {0 1 2 3} east {4 5 6 7}} {
    set half_x [mean [lmap lane $lanes { dict get $pin_x $lane }]]
    lassign [clock_buffer trunk_$side $trunk_buffer $half_x $trunk_y $trunk_net] inst half_net
    lappend own_cells $inst
    foreach pair [list [lrange $lanes 0 1] [lrange $lanes 2 3]] {
        set pair_x [mean [lmap lane $pair { dict get $pin_x $lane }]]
        lassign [clock_buffer trunk_[join $pair _] $trunk_buffer $pair_x $trunk_y $half_net] inst pair_net
        lappend own_cells $inst
        foreach lane $pair {
            lassign [clock_buffer trunk_partition_$lane $trunk_buffer [dict get $pin_x $lane] $trunk_y $pair_net] inst leaf_net
            lappend own_cells $inst
            [dict get $partition_pins $lane] connect $leaf_net
        }
    }
}

# NEIGHBOUR CLOCKS
# One buffer at the root drives the wire up the channel between partitions 3 and 4, and one in the north strip drives
# both ports.
lassign [centre [[lindex $neighbour_ports 0] getBBox]] port_x port_y
set strip_y [expr {$port_y - 3.0}]
lassign [clock_buffer neighbour_root $trunk_buffer $root_x [expr {$trunk_y - 2.0}] $core_net] inst rise_net
lappend own_cells $inst
lassign [clock_buffer neighbour_strip $trunk_buffer $port_x $strip_y $rise_net] inst port_net
lappend own_cells $inst
foreach port $neighbour_ports { $port connect $port_net }

detailed_placement
foreach inst $own_cells { $inst setPlacementStatus FIRM }
set_propagated_clock [all_clocks]

# ARRIVALS
# Clock arrival at a pin in ps at SS, midway between early and late.
proc arrival {pin {clock clk_core}} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { error "no $clock arrival at $pin" }
    expr {($early + $late) / 2.0}
}

# The partition's own latency from its SS view: the clock tree path midway between its min and max tables, at the slew
# of the pin.
set view [open $::env(TRACKER_VIEWS)/tracker_ss.lib]
set text [read $view]
close $view
regexp {lu_table_template\(template_3\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> slew_index
set slew_index [split $slew_index ,]
set clock_pin [string range $text [string first {pin("clk")} $text] end]
set view_tables {}
foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $clock_pin -> values]} { error "no ${kind}_clock_tree_path on the partition's clock pin" }
    dict set view_tables $kind [split $values ,]
}
proc table_at {index values x} {
    for {set i 1} {$i < [llength $index] - 1 && $x > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Mean arrival at the partitions' flops and at the top's own flops.
proc partition_latency {} {
    global partition_pins slew_index view_tables
    set times {}
    dict for {lane term} $partition_pins {
        set pin [get_pins u_tracker_$lane/clk]
        set slew [get_property $pin slew_max_rise]
        set inside [expr {([table_at $slew_index [dict get $view_tables min] $slew] + [table_at $slew_index [dict get $view_tables max] $slew]) / 2}]
        lappend times [expr {[arrival $pin] + $inside}]
    }
    mean $times
}
proc top_latency {} {
    set times {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        lappend times [arrival $pin]
    }
    mean $times
}

# BALANCE
# Buffers go in at the root ahead of the side that starts early, as long as the next one brings the means closer. A
# pad buffer adds about 24 ps at SS, and the estimate follows the last one.
set pad_buffer BUFx4_ASAP7_75t_L

# Puts a pad buffer ahead of the given input pins and returns the buffer's own input pin.
proc pad_ahead {loads name {master ""}} {
    global pad_buffer root_x trunk_y own_cells
    if {$master eq ""} { set master $pad_buffer }
    insert_buffer -buffer_cell $master -load_pins [lmap term $loads { get_pins [$term getName] }] \
        -location [list $root_x [expr {$trunk_y - 4.0}]] -buffer_name $name -net_name clknet_$name
    set inst [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
    lappend own_cells $inst
    detailed_placement
    estimate_parasitics -placement
    return [$inst findITerm A]
}

estimate_parasitics -placement
set pad_step 24.0
set partitions [partition_latency]
set top [top_latency]
set top_early [expr {$top < $partitions}]
for {set pad 0} {$pad < 16} {incr pad} {
    set gap [expr {abs($partitions - $top)}]
    puts [format "balance %d: partition flops %.1f ps, top flops %.1f ps" $pad $partitions $top]
    if {abs($gap - $pad_step) >= $gap || ($top < $partitions) != $top_early} break
    if {$top_early} {
        set top_roots [list [pad_ahead $top_roots clock_pad_$pad]]
    } else {
        pad_ahead [list [[$block findInst trunk_root] findITerm A]] clock_pad_$pad
    }
    set partitions [partition_latency]
    set top [top_latency]
    set pad_step [expr {max(5.0, $gap - abs($partitions - $top))}]
}

# In shift both roots pass scan_clk, which reaches them together, so the bus tree is padded until its delay behind its
# multiplexer equals that of the core flops. Without this the crossings between the two, which are no hold paths in
# function, miss hold in shift.
proc tree_delay {clock root} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        lappend times [arrival $pin $clock]
    }
    expr {[mean $times] - [arrival [get_pins [$root getName]/Y] $clock]}
}
set bus_roots [lmap term [$bus_net getITerms] {
    if {[$term isOutputSignal]} continue
    set term
}]
set pad_step 24.0
for {set pad 0} {$pad < 16} {incr pad} {
    set core [tree_delay clk_core $core_mux]
    set bus [tree_delay hclk $bus_mux]
    puts [format "shift balance %d: core tree %.1f ps, bus tree %.1f ps" $pad $core $bus]
    set gap [expr {$core - $bus}]
    if {$gap - $pad_step <= -$gap} break
    set bus_roots [list [pad_ahead $bus_roots bus_pad_$pad]]
    set pad_step [expr {max(5.0, $gap - ([tree_delay clk_core $core_mux] - [tree_delay hclk $bus_mux]))}]
}

# Neighbour outputs must arrive within 150 to 200 ps at every edge, early and late, which spans about 25 ps, so the
# midpoint must land near 175 ps. Routing took the midpoint 2 to 8 ps below the placement estimate. A pad buffer adds
# about 23 ps, which can step over the window's middle, so a pad goes in only below 160 ps, and the buffer that drives
# the wire up the channel is then made weaker, a few ps a size, until the estimate reaches 176 ps.
set neighbour_aim 176.0
for {set pad 0} {$pad < 8} {incr pad} {
    set neighbour [arrival [get_ports clk_to_eq] clk_to_eq]
    puts [format "neighbour outputs %.1f ps" $neighbour]
    if {$neighbour >= $neighbour_aim - 16.0} break
    pad_ahead [list [[$block findInst neighbour_root] findITerm A]] neighbour_pad_$pad
}
set neighbour_root [$block findInst neighbour_root]
foreach size {BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
    if {[arrival [get_ports clk_to_eq] clk_to_eq] >= $neighbour_aim} break
    $neighbour_root swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    puts [format "neighbour root %s: %.1f ps" $size [arrival [get_ports clk_to_eq] clk_to_eq]]
}

# The hand-built cells and their nets stay as built through every repair.
foreach inst $own_cells {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}

# REPAIR BEHIND THE TREE
# The constraints are read again once the tree stands, so that the port budgets count from the tree's mean arrival.
# The shift mode joins here, because in shift the crossings between the bus and core trees are hold paths, which the
# functional constraints leave unchecked.
set ::clock_tree_built 1
read_sdc constraints/cpr_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source flow/cpr_top/shift_mode.tcl
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement

# REPORTS
set reports $results/reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/cts_hold.rpt
report_clock_latency -clock clk_core > $reports/cts_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
set summary [open $reports/cts_summary.rpt w]
puts $summary [format "wns %.3f ns" [expr {[worst_slack -max] / 1000.0}]]
puts $summary [format "tns %.3f ns" [expr {[total_negative_slack -max] / 1000.0}]]
puts $summary [format "hold %.3f ns" [expr {[worst_slack -min -scene fast] / 1000.0}]]
puts $summary [format "shift hold %.3f ns" [expr {[worst_slack -min -scene shift_fast] / 1000.0}]]
puts $summary [format "partition flops %.1f ps, top flops %.1f ps, neighbour outputs %.1f ps" \
    [partition_latency] [top_latency] [arrival [get_ports clk_to_eq] clk_to_eq]]
close $summary

# SAVE
write_db $results/cts.odb
write_def $results/cts.def
