set platform $::env(FLOW_HOME)/platforms/asap7

# RULE
set channel_limit 12.0
set halo 10.0

proc give_up {reason} {
    puts "FAIL: cannot run, $reason"
    exit 1
}

# DESIGN
foreach name {CHECK_DEF TRACKER_LEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        give_up "$name is not given or not readable"
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(TRACKER_LEF)
read_lef [file dirname [file dirname [file normalize [info script]]]]/views/cpr_pll.lef
if {[catch {read_def $::env(CHECK_DEF)} message]} {
    give_up "$::env(CHECK_DEF) does not read: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pll [$block findInst u_pll]
if {$pll eq "NULL"} {
    give_up "no instance u_pll"
}
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tracker"} continue
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax]]
}
if {[llength $partitions] != 8} {
    give_up "[llength $partitions] partitions, 8 expected"
}
set partitions [lsort -integer -index 1 $partitions]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# CHANNELS BETWEEN PARTITIONS
set failures 0
set previous {}
foreach entry $partitions {
    lassign $entry name left bottom right
    if {$previous ne ""} {
        lassign $previous previous_name - - previous_right
        set width [microns [expr {$left - $previous_right}]]
        puts [format "channels: %s to %s %.2f um" $previous_name $name $width]
        if {$width > $channel_limit + 1e-6} {
            puts [format "FAIL: partition_channel %s to %s is %.2f um, over %.1f um" $previous_name $name $width $channel_limit]
            incr failures
        }
    }
    set previous $entry
}

# CHANNEL ABOVE THE PLL HALO
# The partitions above the halo are those whose outline overlaps the halo in x.
set pll_box [$pll getBBox]
set halo_dbu [expr {round($halo * $dbu)}]
set halo_left [expr {[$pll_box xMin] - $halo_dbu}]
set halo_right [expr {[$pll_box xMax] + $halo_dbu}]
set halo_top [expr {[$pll_box yMax] + $halo_dbu}]
set above {}
foreach entry $partitions {
    lassign $entry name left bottom right
    if {$right > $halo_left && $left < $halo_right} {
        lappend above $bottom
    }
}
if {![llength $above]} {
    give_up "no partition stands above the PLL halo"
}
set width [microns [expr {[tcl::mathfunc::min {*}$above] - $halo_top}]]
puts [format "channels: above the PLL halo %.2f um" $width]
if {$width > $channel_limit + 1e-6} {
    puts [format "FAIL: halo_channel is %.2f um, over %.1f um" $width $channel_limit]
    incr failures
}

if {$failures} {
    exit 1
}
puts "channels: every channel within [format %.1f $channel_limit] um"
