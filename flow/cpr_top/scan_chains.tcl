set block [ord::get_db_block]

# CLOCK ROOTS
# The core multiplexer takes the PLL output and the bus multiplexer the hclk port.
proc root_of_net {net} {
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && ![[[$term getInst] getMaster] isBlock]} { return [$term getInst] }
    }
    error "no clock root on [$net getName]"
}
set core_root [root_of_net [[[$block findInst u_pll] findITerm clk_out] getNet]]
set bus_root [root_of_net [[$block findBTerm hclk] getNet]]

# SCAN FLOPS BY CLOCK ROOT
# A flop behind a clock gate belongs to the root above the gate. In shift both root multiplexers pass scan_clk, but in function the two domains are asynchronous, and a chain that
# crossed between them would leave a crossing that the port budgets cannot bound. Chain 32 holds the hclk flops and
# chains 33 to 35 the clk_core flops, to match the scan port budgets of the functional constraints.
set enable_net [[$block findBTerm scan_en] getNet]
set domains [dict create [$bus_root getName] {} [$core_root getName] {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    [$inst findITerm SE] connect $enable_net
    set root [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    while {[string match ICG* [[$root getMaster] getName]]} {
        set root [[[[$root findITerm CLK] getNet] getFirstOutput] getInst]
    }
    if {![dict exists $domains [$root getName]]} { error "[$inst getName] is clocked from [$root getName]" }
    lassign [$inst getLocation] x y
    dict lappend domains [$root getName] [list $inst $x $y]
}
set plan [list [$bus_root getName] 32 1 [$core_root getName] 33 3]

proc connect_scan_input {inst net} {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# Returns the net on QN, made for a flop whose output nothing reads.
proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# STITCHING
# The flops of a domain are ordered along a snake of 6 um columns, up one column and down the next, and the snake is
# cut into chains of equal count. A chain then takes no longer wire than its neighbours in the column need.
set column_width [ord::microns_to_dbu 6.0]
foreach {root chain strips} $plan {
    set ordered {}
    foreach entry [dict get $domains $root] {
        lassign $entry inst x y
        set column [expr {$x / $column_width}]
        lappend ordered [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]
    set total [llength $ordered]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $ordered [expr {$strip * $total / $strips}] [expr {($strip + 1) * $total / $strips - 1}]]

        set previous ""
        foreach entry $members {
            set inst [lindex $entry 0]
            if {$previous eq ""} {
                connect_scan_input $inst [[$block findBTerm "scan_in\[$chain\]"] getNet]
            } else {
                connect_scan_input $inst [scan_output_net $previous]
            }
            set previous $inst
        }

        # The port leaves the tie cell that the RTL gave it.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$port getNet]
        $port disconnect
        $port connect [scan_output_net $previous]
        if {$old_net ne "NULL" && [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
            foreach iterm [$old_net getITerms] {
                set driver [$iterm getInst]
                if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
            }
            odb::dbNet_destroy $old_net
        }
        puts "scan chain $chain: [llength $members] flops behind $root"
        incr chain
    }
}
