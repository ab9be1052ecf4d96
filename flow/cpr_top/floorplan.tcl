set results $::env(CPR_TOP_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TRACKER_LEF)
read_lef views/cpr_pll.lef
source flow/cpr_top/libraries.tcl
read_verilog $::env(CPR_TOP_NETLIST)
link_design cpr_top
read_sdc constraints/cpr_top_func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
proc microns {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {microns} { return [ord::microns_to_dbu $microns] }
proc snap {value step} { return [expr {floor($value / $step + 1e-6) * $step}] }

# DIE
# The row of partitions sets the width, and the spine under it the height. The spine holds the PLL 10 um above the
# south edge (30 um tall), its 10 um halo and the 18 um channel up to the partitions. The channel carries the
# exchange between the fusion halves across the centre line, which overflowed global routing at 12 um and sent
# about 30 nets up the channel between partitions 3 and 4 and across the port strip.
set partitions [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tracker"} continue
    set inst
}]
set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
set edge_margin 10.0
set channel 10.0
set strip 5.0
set spine 68.0
set row_height 0.27
set site_width 0.054
set core_margin 1.08

set die_width [snap [expr {8 * $partition_width + 7 * $channel + 2 * $edge_margin + $site_width}] $site_width]
set die_height [snap [expr {$spine + $partition_height + $strip + $row_height}] $row_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts "die $die_width x $die_height um, partition $partition_width x $partition_height um"

# SCAN FLOPS
# The partition's swap serves the top as it is. The synchronizers use the asynchronous-reset flop, which has no scan
# twin and stays plain, and the name pattern keeps any other synchronizer stage off the chains as well.
set scan_exclude {*sync*}
source flow/tracker/scan_swap.tcl

# PARTITIONS
# Lanes 0 to 3 stand in R0 and lanes 4 to 7 mirrored, so every estimate bus lands on the side of its fusion half.
# An R0 copy starts on a multiple of 0.144 um, where the M3 and M5 tracks of the top meet those of the partition. A
# mirrored copy cannot meet both (the two grids have no common axis), so its M5 pins are put on track and its M3
# pins are reached by vias from M4.
set partition_y [expr {$core_margin + [snap [expr {$spine - $core_margin}] $row_height]}]
set partition_x {}
foreach inst $partitions {
    regexp {(\d+)$} [$inst getName] -> lane
    set x [expr {$edge_margin + $lane * ($partition_width + $channel)}]
    if {$lane < 4} {
        set orient R0
        set x [snap $x 0.144]
    } else {
        set orient MY
        set x [expr {[snap [expr {$x + $partition_width - 0.024}] 0.048] + 0.024 - $partition_width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    dict set partition_x $lane $x
}

# PLL
# The PLL sits on the centre line with its M5 pins on the 48 nm track grid.
set pll [$block findInst u_pll]
set pll_width [microns [[$pll getMaster] getWidth]]
set pll_height [microns [[$pll getMaster] getHeight]]
set pll_x [expr {[snap [expr {($die_width - $pll_width) / 2}] 0.048]}]
set pll_y 10.0
place_macro -macro_name u_pll -location [list $pll_x $pll_y] -orientation R0 -exact
$pll setPlacementStatus FIRM

# PLL KEEP-OUT
# No cells in the PLL or its 10 um halo, and no signal wires on M1 to M7. The halo reaches the south edge.
set halo 10.0
set keep_out [list [expr {$pll_x - $halo}] 0 [expr {$pll_x + $pll_width + $halo}] [expr {$pll_y + $pll_height + $halo}]]
create_blockage -region $keep_out

# The PLL pin wires leave straight north on M5, so M5 stays open in a window above the pins.
set pin_left 1e9
set pin_right 0
foreach term [$pll getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$term getBBox]
    set pin_left [expr {min($pin_left, [microns [$box xMin]])}]
    set pin_right [expr {max($pin_right, [microns [$box xMax]])}]
}
set window [list [expr {$pin_left - 0.5}] [expr {$pll_y + $pll_height - 0.3}] [expr {$pin_right + 0.5}] [lindex $keep_out 3]]
lassign $keep_out left bottom right top
lassign $window window_left window_bottom window_right
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$name ne "M5"} {
        odb::dbObstruction_create $block $layer [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
        continue
    }
    odb::dbObstruction_create $block $layer [dbu $left] [dbu $bottom] [dbu $right] [dbu $window_bottom]
    odb::dbObstruction_create $block $layer [dbu $left] [dbu $window_bottom] [dbu $window_left] [dbu $top]
    odb::dbObstruction_create $block $layer [dbu $window_right] [dbu $window_bottom] [dbu $right] [dbu $top]
}

# ROOT CLOCK MULTIPLEXERS
# The cells that take the PLL output are fixed just north of the keep-out, on the centre line, so that the trunk can
# run east and west above the halo. The bus clock multiplexer stands beside them, so that scan_clk reaches both roots
# at the same time in shift, where the two trees are balanced against each other.
set root_y [expr {$core_margin + ceil(($top + 1.0 - $core_margin) / $row_height) * $row_height}]
set root_x [expr {$die_width / 2}]
set root_cells {}
foreach net [list [[$pll findITerm clk_out] getNet] [[$block findBTerm hclk] getNet]] {
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {$inst ne $pll && $inst ni $root_cells} { lappend root_cells $inst }
    }
}
foreach inst $root_cells {
    set x [snap [expr {$root_x - [microns [[$inst getMaster] getWidth]] / 2}] $site_width]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == [dbu $root_y]} { $inst setOrient [$row getOrient] }
    }
    $inst setLocation [dbu $x] [dbu $root_y]
    $inst setPlacementStatus FIRM
    puts "root clock cell [$inst getName] ([[$inst getMaster] getName]) at $x $root_y"
    set root_x [expr {$root_x + 2.0}]
}

# ROWS
# Rows under the keep-out are cut away, so that no tap or filler lands there either.
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_bottom [microns [$box yMin]]
    if {$row_bottom >= $top || $row_bottom + $row_height <= $bottom} continue
    set site [$row getSite]
    set origin_x [lindex [$row getOrigin] 0]
    set orient [$row getOrient]
    set name [$row getName]
    set west_sites [expr {int(([dbu $left] - $origin_x) / [$site getWidth])}]
    set east_origin [expr {$origin_x + int(ceil(([dbu $right] - $origin_x) / double([$site getWidth]))) * [$site getWidth]}]
    set east_sites [expr {([$box xMax] - $east_origin) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site $origin_x [$box yMin] $orient HORIZONTAL $west_sites [$site getWidth]
    odb::dbRow_create $block ${name}_east $site $east_origin [$box yMin] $orient HORIZONTAL $east_sites [$site getWidth]
}

# TAPS
# Rows of the narrow slots beside the partitions get no tap and are dropped, so the slots stay free for routing.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# PINS
# Every pin stands where release 1.0's layout put it, so that the chip's integration holds through later releases.
# Those places followed these rules: each lane's symbols on the north edge above its partition, the forwarded clocks
# and core_ready between partitions 3 and 4, and on the south edge from west to east the chains of lanes 0 to 3, the
# AHB-Lite slave up to the keep-out, then clocks, resets and test control, and the chains of lanes 4 to 7 and of the
# top.
source [file dirname [info script]]/pin_table.tcl

# POWER GRID
# Above the PLL's pin window the M5 straps start at the keep-out's north edge and stay 0.12 um clear of each pin's
# track, and pdngen keeps the 0.072 um spacing of wide M5 on top of that. No strap end then faces a pin wire, and the
# straps that would fall on a pin track are left out up to the partitions. With the whole column left free, the cells
# at the clock root drew their current 15 um along the rails.
set m5 [[ord::get_db_tech] findLayer M5]
set pin_clearance 0.12
set grid_keep_outs [list [odb::dbObstruction_create $block $m5 \
    [dbu $window_left] [dbu $window_bottom] [dbu $window_right] [dbu $top]]]
foreach term [$pll getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$term getBBox]
    lappend grid_keep_outs [odb::dbObstruction_create $block $m5 \
        [expr {[$box xMin] - [dbu $pin_clearance]}] [dbu $top] \
        [expr {[$box xMax] + [dbu $pin_clearance]}] [dbu $partition_y]]
}
source flow/cpr_top/pdn.tcl
foreach obstruction $grid_keep_outs { odb::dbObstruction_destroy $obstruction }

# SAVE
write_db $results/floorplan.odb
write_def $results/floorplan.def
report_design_area
