source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design tracker
source $platform/setRC.tcl
read_constraints

# CORE SIZE
# Cells are counted as they will stand after the swap to scan flops, so that the report gives the
# starting utilization with scan in place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> size flavor]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavor]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set row_height 0.270
set m $core_margin
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $m}]
set core_height [expr {$die_height - 2 * $m}]
puts [format "core size: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SCAN FLOPS
source [file dirname [info script]]/scan_swap.tcl

# MACROS
# Both SRAMs stand flush with the core's west edge, mirrored so that their pins face east.
# The delay buffer is centred in the north half beside the symbol path, the history in the south half.
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set height [expr {[$master getHeight] / double($dbu)}]
  switch [$master getName] \
    $delay_buffer_master { set centre [expr {$core_lly + 0.75 * $core_height}] } \
    $history_master { set centre [expr {$core_lly + 0.25 * $core_height}] } \
    default { error "no place planned for macro [$inst getName] ([$master getName])" }
  set y [expr {$core_lly + round(($centre - $height / 2 - $core_lly) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $core_llx $y] -orientation MY
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# A row piece under 14 um beside a macro gets no tap, so the macros sit flush with the core edge
# and leave no such piece on their west side.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# POWER GRID
source [file dirname [info script]]/pdn.tcl
pdngen

# PINS
source [file dirname [info script]]/pins.tcl

# REPORTS
report_design_area
save_stage floorplan
