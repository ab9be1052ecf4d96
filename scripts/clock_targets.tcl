source [file dirname [info script]]/flat_setup.tcl

# LIMITS
set insertion_limit 600.0
set skew_limit 100.0
set neighbour_window {150.0 200.0}
if {[info exists ::env(CLOCK_INSERTION_LIMIT_PS)]} { set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS) }
if {[info exists ::env(CLOCK_SKEW_LIMIT_PS)]} { set skew_limit $::env(CLOCK_SKEW_LIMIT_PS) }

# Early and late arrival of a clock's rising edge at a pin, in ps at SS.
proc arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return {} }
    list $early $late
}

# CLOCK PINS
# Every flop and register file of both levels, whose clock comes from u_pll/clk_out, where clk_core is defined.
set flops 0
set memories 0
set missing {}
set latest {"" -1e9}
set earliest {"" 1e9}
set earliest_late 1e9
# Register files whose read clock has no check of its own are left out by all_registers, so they are added by name.
set clock_pins [all_registers -clock clk_core -clock_pins]
set known {}
foreach pin $clock_pins { dict set known [get_full_name $pin] 1 }
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
    foreach pin_name {rclk wclk} {
        set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
        if {[llength $pin] && ![dict exists $known [get_full_name $pin]]} { lappend clock_pins $pin }
    }
}
foreach pin $clock_pins {
    set name [get_full_name $pin]
    set times [arrival $pin clk_core]
    if {![llength $times]} {
        lappend missing $name
        continue
    }
    lassign $times early late
    if {[string match fakeregfile* [get_property [$pin instance] ref_name]]} { incr memories } else { incr flops }
    if {$late > [lindex $latest 1]} { set latest [list $name $late] }
    if {$early < [lindex $earliest 1]} { set earliest [list $name $early] }
    set earliest_late [expr {min($earliest_late, $late)}]
}

# Skew compares late arrivals, so that the derate between early and late is not counted as skew.
set skew [expr {[lindex $latest 1] - $earliest_late}]
puts [format "clock pins: %d flops, %d register file pins, %d without a clk_core arrival" $flops $memories [llength $missing]]
puts [format "insertion delay: max %.1f ps (%s), min %.1f ps early (%s), skew %.1f ps" \
    [lindex $latest 1] [lindex $latest 0] [lindex $earliest 1] [lindex $earliest 0] $skew]

# NEIGHBOUR OUTPUTS
set failed 0
lassign $neighbour_window low high
foreach port {clk_to_eq clk_to_dm} {
    set times [arrival [get_ports $port] $port]
    if {![llength $times]} {
        puts "FAIL: no arrival at $port"
        set failed 1
        continue
    }
    lassign $times early late
    set verdict pass
    if {$early < $low || $late > $high} {
        set verdict FAIL
        set failed 1
    }
    puts [format "%s: %.1f to %.1f ps, window %.0f to %.0f ps: %s" $port $early $late $low $high $verdict]
}

# VERDICT
if {[llength $missing]} {
    puts "FAIL: clock pins without an arrival, such as [lindex $missing 0]"
    set failed 1
}
if {$memories == 0} {
    puts "FAIL: no register file clock pin was found"
    set failed 1
}
if {[lindex $latest 1] > $insertion_limit} {
    puts [format "FAIL: insertion delay %.1f ps is over %.1f ps" [lindex $latest 1] $insertion_limit]
    set failed 1
}
if {$skew > $skew_limit} {
    puts [format "FAIL: skew %.1f ps is over %.1f ps" $skew $skew_limit]
    set failed 1
}
if {$failed} { exit 1 }
puts [format "clock targets met: insertion %.1f <= %.1f ps, skew %.1f <= %.1f ps" [lindex $latest 1] $insertion_limit $skew $skew_limit]
