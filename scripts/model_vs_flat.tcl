set side $::env(MODEL_CHECK_SIDE)
set out_file $::env(MODEL_CHECK_OUT)
set reports [file dirname $out_file]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# ARCS
# name, level, instance of the level's model, pin at the level's boundary, kind
set arcs {
    {tracker/sym_in_data[0]/setup    tracker u_tracker_0 sym_in_data[0]  setup}
    {tracker/sym_out_data[0]/clk_to_q tracker u_tracker_0 sym_out_data[0] output}
    {cpr_top/ahb_hwdata[0]/setup     cpr_top u_cpr_top   ahb_hwdata[0]   setup}
    {cpr_top/ahb_hrdata[0]/clk_to_q  cpr_top u_cpr_top   ahb_hrdata[0]   output}
    {cpr_top/clk_to_eq/latency       cpr_top u_cpr_top   clk_to_eq       latency}
}

proc need_file {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL: $name is not given or not readable"
        exit 1
    }
    return $::env($name)
}

source [file dirname [info script]]/cell_libraries.tcl

# Reads a Liberty model and returns its cell, so that a file that does not parse stops the check here.
proc read_model {path cell_name} {
    if {[catch {read_liberty $path} message]} {
        puts "FAIL: $path does not parse: $message"
        exit 1
    }
    set cells [get_lib_cells -quiet */$cell_name]
    if {![llength $cells]} {
        puts "FAIL: $path holds no cell $cell_name"
        exit 1
    }
    return $cells
}

# DESIGN OF EACH SIDE
# Each model is timed as its user will time it, with the 5% OCV of the subsystem's constraints on its delay arcs too.
switch $side {
    flat {
        set ::env(FLAT_CORNERS) slow
        source [file dirname [info script]]/flat_setup.tcl
        set levels {tracker cpr_top}
    }
    tracker {
        define_corners slow
        read_cell_libraries
        read_model [need_file MODEL_CHECK_TRACKER_LIB] tracker
        read_liberty views/cpr_pll_ss.lib
        read_verilog [need_file FLAT_TOP_NETLIST]
        link_design cpr_top
        read_spef [need_file FLAT_TOP_SPEF]
        set ::clock_tree_built 1
        read_sdc [need_file FLAT_SDC]
        set_propagated_clock [all_clocks]
        set levels tracker
    }
    cpr_top {
        define_corners slow
        read_cell_libraries
        read_model [need_file MODEL_CHECK_TOP_LIB] cpr_top

        # A shell that places the model alone, with the ports of the hand-off netlist, each on a port of its own name.
        set shell [file join [file dirname $out_file] model_check_shell.v]
        set declarations {}
        set names {}
        set netlist [open [need_file FLAT_TOP_NETLIST]]
        while {[gets $netlist line] >= 0} {
            if {[regexp {^\s*wire\s} $line]} break
            if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
                lappend declarations "  $direction $range$name;"
                lappend names $name
            }
        }
        close $netlist
        set stream [open $shell w]
        puts $stream "module model_check_shell ([join $names {, }]);"
        puts $stream [join $declarations "\n"]
        puts $stream "  cpr_top u_cpr_top ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
        puts $stream "endmodule"
        close $stream
        read_verilog $shell
        link_design model_check_shell

        # The bus clock at its port, with the driver and load of the subsystem's own constraints.
        set_units -time ps -capacitance fF
        create_clock -name hclk -period 2000 [get_ports hclk]
        set_propagated_clock [all_clocks]
        set_timing_derate -early 0.95 -cell_delay
        set_timing_derate -late 1.05 -cell_delay
        set_timing_derate -early 0.95 -net_delay
        set_timing_derate -late 1.05 -net_delay
        set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
        set_load 5 [all_outputs]
        set_input_delay 0 -clock hclk [get_ports ahb_* -filter "direction == input"]
        set_output_delay 0 -clock hclk [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
        set levels cpr_top
    }
    default {
        puts "FAIL: MODEL_CHECK_SIDE is $side, not flat, tracker or cpr_top"
        exit 1
    }
}

# PATH PARSING
# One report line per pin: {time pin}. The launch part ends at the data arrival, the capture part follows it.
proc path_report {file args} {
    with_output_to_variable text [list report_checks -path_delay max -format full_clock_expanded -digits 3 \
        -group_path_count 1 {*}$args]
    set stream [open $file w]
    puts $stream $text
    close $stream
    set launch {}
    set capture {}
    set part launch
    set setup ""
    set start ""
    foreach line [split $text "\n"] {
        regexp {^Startpoint: (\S+)} $line -> start
        if {[regexp {data arrival time} $line]} { set part capture; continue }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)?\s*library setup time} $line -> incr]} { set setup [expr {-$incr}] }
        if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]?\s*(\S+) \(} $line -> time pin]} {
            # A port's data starts afresh, after any clock path of its input delay's reference pin.
            if {$part eq "launch" && $pin eq $start} { set launch {} }
            lappend $part [list $time $pin]
        }
    }
    if {![llength $launch]} { return {} }
    dict create launch $launch capture $capture setup $setup
}

# Whether a pin lies inside the level: under its instance, or anything but a port when the level is the design.
proc inside {pin prefix} {
    if {$prefix eq ""} { return [string match */* $pin] }
    string match $prefix/* $pin
}

# Time of the last pin outside the level before the first pin inside it, and of the last pin.
proc boundary {lines prefix} {
    set outside ""
    foreach line $lines {
        lassign $line time pin
        if {[inside $pin $prefix]} { return [list $outside [lindex $lines end 0]] }
        set outside $time
    }
    return {}
}

# First pin outside the level after the path has been inside it.
proc exit_time {lines prefix} {
    set was_inside 0
    foreach line $lines {
        lassign $line time pin
        if {[inside $pin $prefix]} {
            set was_inside 1
        } elseif {$was_inside} {
            return $time
        }
    }
    return ""
}

# FIGURES
# A setup figure runs from the last wire outside the level to the check, plus the setup time, less the clock's way
# from the same point outside to the register. A clock-to-output figure runs from the clock outside the level to the
# first pin outside it again. Both take the worse of the rising and falling transition at the boundary pin.
proc setup_figure {report prefix} {
    set data [boundary [dict get $report launch] $prefix]
    set clock [boundary [dict get $report capture] $prefix]
    if {![llength $data] || ![llength $clock] || [lindex $data 0] eq "" || [lindex $clock 0] eq "" \
            || [dict get $report setup] eq ""} { return "" }
    expr {[lindex $data 1] - [lindex $data 0] + [dict get $report setup] - ([lindex $clock 1] - [lindex $clock 0])}
}

proc output_figure {report prefix} {
    set clock [boundary [dict get $report launch] $prefix]
    set leave [exit_time [dict get $report launch] $prefix]
    if {![llength $clock] || [lindex $clock 0] eq "" || $leave eq ""} { return "" }
    expr {$leave - [lindex $clock 0]}
}

# A model's input pin is the endpoint of its setup check. Elsewhere the path is taken through the pin.
proc measure {kind pin prefix at_model} {
    set figures {}
    foreach edge {rise fall} {
        set file [file join $::reports [string map {/ _ \[ _ \] {}} "${::side}_${pin}_$edge"].rpt]
        if {$kind eq "setup" && $at_model} {
            set report [path_report $file -${edge}_to [get_pins $pin]]
        } elseif {[llength [get_pins -quiet $pin]]} {
            set report [path_report $file -${edge}_through [get_pins $pin]]
        } else {
            set report [path_report $file -${edge}_through [get_ports $pin]]
        }
        if {![llength $report]} { return "" }
        set figure [expr {$kind eq "setup" ? [setup_figure $report $prefix] : [output_figure $report $prefix]}]
        if {$figure eq ""} { return "" }
        lappend figures $figure
    }
    tcl::mathfunc::max {*}$figures
}

# Late arrival of a clock's rising edge at a pin.
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    return $late
}

set results {}
foreach arc $arcs {
    lassign $arc name level instance pin kind
    if {$level ni $levels} continue
    set figure ""
    set reason ""
    if {$side eq "flat"} {
        set prefix [expr {$level eq "tracker" ? $instance : ""}]
        set target [expr {$level eq "tracker" ? "$instance/$pin" : $pin}]
        if {$kind eq "latency"} {
            set figure [clock_arrival [get_ports $pin] $pin]
        } else {
            set figure [measure $kind $target $prefix 0]
        }
        if {$figure eq ""} { set reason "no path through $target" }
    } elseif {$kind eq "latency"} {
        # A clock output has a figure only where the model holds an arc into it.
        if {[catch {get_timing_edges -to [get_pins $instance/$pin]} edges]} { set edges {} }
        if {[llength $edges]} {
            set figure [tcl::mathfunc::max {*}[lmap edge $edges { get_property $edge delay_max_rise }]]
        } else {
            set reason "the model has no arc into $pin"
        }
    } else {
        set figure [measure $kind $instance/$pin $instance 1]
        if {$figure eq ""} { set reason "the model gives no path through $instance/$pin" }
    }
    if {$figure eq ""} {
        lappend results "$name $side missing $reason"
    } else {
        lappend results [format "%s %s %.1f" $name $side $figure]
    }
}

set stream [open $out_file w]
puts $stream [join $results "\n"]
close $stream
puts [join $results "\n"]
