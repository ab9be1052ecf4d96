set platform $::env(FLOW_HOME)/platforms/asap7

# RULE
set halo 10.0
set window_margin 0.5                ;# each side of the outer pins
set window_drop 0.3                  ;# below the PLL's north edge
set checked_layers {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7}

proc give_up {reason} {
    puts "KEEPOUT FAIL: cannot run, $reason"
    exit 1
}

# DESIGN
foreach name {CHECK_DEF TRACKER_LEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        give_up "$name is not given or not readable"
    }
}
set def_file $::env(CHECK_DEF)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(TRACKER_LEF)
read_lef [file dirname [file dirname [file normalize [info script]]]]/views/cpr_pll.lef
if {[catch {read_def $def_file} message]} {
    give_up "$def_file does not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getNets]] == 0} {
    give_up "$def_file holds no nets"
}
set pll [$block findInst u_pll]
if {$pll eq "NULL"} {
    give_up "$def_file has no instance u_pll"
}
set dbu [$block getDbUnitsPerMicron]

proc microns {args} {
    global dbu
    join [lmap value $args { format %.3f [expr {double($value) / $dbu}] }]
}

# KEEP-OUT AND PIN WINDOW
set pll_box [$pll getBBox]
set die [$block getDieArea]
set halo_dbu [expr {round($halo * $dbu)}]
set keep_left [expr {max([$die xMin], [$pll_box xMin] - $halo_dbu)}]
set keep_bottom [expr {max([$die yMin], [$pll_box yMin] - $halo_dbu)}]
set keep_right [expr {min([$die xMax], [$pll_box xMax] + $halo_dbu)}]
set keep_top [expr {min([$die yMax], [$pll_box yMax] + $halo_dbu)}]

set pin_nets {}
set pin_left {}
set pin_right {}
foreach term [$pll getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$term getBBox]
    set pin_left [expr {$pin_left eq "" ? [$box xMin] : min($pin_left, [$box xMin])}]
    set pin_right [expr {$pin_right eq "" ? [$box xMax] : max($pin_right, [$box xMax])}]
    if {[$term getNet] ne "NULL"} {
        dict set pin_nets [[$term getNet] getName] 0
    }
}
if {$pin_left eq "" || ![dict size $pin_nets]} {
    give_up "u_pll has no connected signal pins"
}
set window_left [expr {$pin_left - round($window_margin * $dbu)}]
set window_right [expr {$pin_right + round($window_margin * $dbu)}]
set window_bottom [expr {[$pll_box yMax] - round($window_drop * $dbu)}]

# OFFENCES
set offences {}
set other_shapes 0
set cells 0
set upper_supply {straps 0 vias 0}

proc overlaps {x0 y0 x1 y1} {
    global keep_left keep_bottom keep_right keep_top
    expr {$x0 < $keep_right && $x1 > $keep_left && $y0 < $keep_top && $y1 > $keep_bottom}
}

# A wire of a PLL pin net may cross the keep-out on M5 only, and only inside the window.
# Everything else on the checked layers is an offence.
proc judge_wire {net_name layer x0 y0 x1 y1} {
    global checked_layers pin_nets offences other_shapes window_left window_right window_bottom keep_bottom
    if {$layer ni $checked_layers || ![overlaps $x0 $y0 $x1 $y1]} return
    if {$layer eq "M5" && [dict exists $pin_nets $net_name] && $x0 >= $window_left && $x1 <= $window_right &&
        max($y0, $keep_bottom) >= $window_bottom} {
        dict incr pin_nets $net_name
        return
    }
    incr other_shapes
    lappend offences "wire of $net_name on $layer at [microns $x0 $y0 $x1 $y1]"
}

# A via is reported once, with every checked layer that it puts into the keep-out.
proc judge_via {net_name via x y} {
    global checked_layers offences other_shapes
    set hit {}
    foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $checked_layers && $layer ni $hit &&
            [overlaps [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]} {
            lappend hit $layer
        }
    }
    if {[llength $hit]} {
        incr other_shapes
        lappend offences "via [$via getName] of $net_name on [join $hit /] at [microns $x $y]"
    }
}

# CELLS
foreach inst [$block getInsts] {
    if {$inst eq $pll} continue
    set box [$inst getBBox]
    if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr cells
        lappend offences "cell [$inst getName] ([[$inst getMaster] getName]) at [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    }
}

# SIGNAL WIRES AND PORT PINS
set wire_shapes 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set net_name [$net getName]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                judge_wire $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            incr wire_shapes
            if {![overlaps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                judge_via $net_name $via {*}[$shape getViaXY]
            } else {
                judge_wire $net_name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
}
if {$wire_shapes == 0} {
    give_up "$def_file has no routed wires"
}

# SUPPLY WIRES
# The grid leaves M1 to M7 clear over the keep-out, since the rows there are cut away and the floorplan's
# obstructions cover those layers. Straps of any supply on M8 and M9, and the V8 arrays down to the PLL's M8 bars,
# are allowed.
foreach net [$block getNets] {
    set net_name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
            set before [llength $offences]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                judge_via $net_name $via {*}[$box getViaXY]
                set kind vias
            } else {
                judge_wire $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                set kind straps
            }
            if {[llength $offences] == $before} { dict incr upper_supply $kind }
        }
    }
}

# PIN WIRES PRESENT
# Each pin lies under the keep-out, so a connected pin without an M5 wire in the window means an unrouted net.
set pin_wires 0
set bare_pins 0
dict for {net_name count} $pin_nets {
    if {$count == 0} {
        incr bare_pins
        lappend offences "pin net $net_name has no M5 wire in the window"
    }
    incr pin_wires $count
}

# VERDICT
set keep_out "keep-out [microns $keep_left $keep_bottom $keep_right $keep_top], window x [microns $window_left] to [microns $window_right] from y [microns $window_bottom]"
if {[llength $offences]} {
    foreach offence $offences { puts "keepout: $offence" }
    puts "KEEPOUT FAIL: [llength $offences] offences around u_pll (cells $cells, other shapes $other_shapes, unwired pin nets $bare_pins), $keep_out, in $def_file"
    exit 1
}
puts "KEEPOUT PASS: u_pll $keep_out, [dict size $pin_nets] pin nets with $pin_wires M5 wires in the window, no cells, no other shapes on M1-M7 or V1-V6, [dict get $upper_supply straps] supply straps and [dict get $upper_supply vias] supply vias above M7, in $def_file"
