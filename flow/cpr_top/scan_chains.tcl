set block [ord::get_db_block]
set first_chain 32
set chain_count 4

# SCAN FLOPS BY CLOCK ROOT
# In shift both root multiplexers pass scan_clk, but through trees that are balanced apart, so a chain that crossed
# from the bus flops to the core flops would need hold repair that the functional constraints never ask for. Each chain
# therefore stays behind one root.
set enable_net [[$block findBTerm scan_en] getNet]
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    [$inst findITerm SE] connect $enable_net
    set root [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    lassign [$inst getLocation] x y
    dict lappend domains [$root getName] [list $inst $x $y]
}

# CHAINS PER DOMAIN
# The smaller domain gets one chain and the larger one the rest.
set sizes [lmap {root flops} $domains { list $root [llength $flops] }]
set sizes [lsort -integer -index 1 $sizes]
if {[llength $sizes] > $chain_count} { error "[llength $sizes] clock roots for $chain_count chains" }
set plan {}
set left $chain_count
foreach entry [lrange $sizes 0 end-1] {
    lappend plan [lindex $entry 0] 1
    incr left -1
}
lappend plan [lindex $sizes end 0] $left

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
set chain $first_chain
foreach {root strips} $plan {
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
