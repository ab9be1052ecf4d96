# Steps that only the router has come from its hook file (tools/README.rst).
source $::env(ECO_HOOKS)
if {![info exists eco_place_args]} { set eco_place_args -skip_io }

# CELLS AND NETS AS ROUTED
remove_fillers
proc is_physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}
}
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc cell_footprint {inst} {
  lreplace [cell_state $inst] 0 0 [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
}
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  lsort $terms
}
proc has_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { return 1 }
    }
  }
  return 0
}

set as_routed {}
set footprint_routed {}
set idle_before {}
set physical {}
foreach inst [$block getInsts] {
  dict set as_routed [$inst getName] [cell_state $inst]
  dict set footprint_routed [$inst getName] [cell_footprint $inst]
  if {[is_physical $inst]} { dict set physical [$inst getName] 1 }
  if {![has_loads $inst]} { dict set idle_before [$inst getName] 1 }
}
set wired_before {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { dict set wired_before [$net getName] [net_terms $net] }
}

global_route -start_incremental

# SCAN CHAINS AS ROUTED
# Each chain is traced back from its scan_out port through the buffers and inverters that repair
# put on it, so that a chain lists its flops from scan_in to scan_out.
proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}
proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}
proc scan_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {$net ne $start} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "scan chain $chain stops at net [$net getName]" }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan chain $chain runs through [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  return $flops
}
set chains {}
foreach port $chain_ports {
  lappend chains [scan_chain $port]
}

# Returns the pin to cut when a flop leaves its chain, with the inverters left behind. From the
# next flop's SI (or the scan_out port) the path is followed back through repeaters that serve the
# chain alone. A repeater that also drives logic stays where it is, and the cut is made behind it.
proc scan_cut {chain next flop} {
  set block [ord::get_db_block]
  if {$next eq ""} {
    set pin [$block findBTerm "scan_out\[$chain\]"]
  } else {
    set pin [$next findITerm SI]
  }
  set target [[$flop findITerm QN] getNet]
  set inverters 0
  set cut ""
  while {[set net [$pin getNet]] ne $target} {
    set repeater [[$net getFirstOutput] getInst]
    if {$cut eq "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 2} { set cut $pin }
    if {$cut ne "" && [string match INV* [[$repeater getMaster] getName]]} { incr inverters }
    set pin [$repeater findITerm A]
  }
  if {$cut eq ""} { set cut $pin }
  list $cut $inverters
}
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [regsub -all {\W+} "eco_[$inst getName]_$pin" _]]
    $iterm connect $net
  }
  return $net
}
set scan_inverters 0
proc unlink_flop {flop} {
  global chains scan_inverters
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set index [lsearch -exact $flops $flop]
    if {$index < 0} continue
    lassign [scan_cut [lindex $::chain_ports $chain] [lindex $flops [expr {$index + 1}]] $flop] pin inverters
    set feed [[$flop findITerm SI] getNet]
    [$flop findITerm SI] disconnect
    $pin disconnect

    # An odd count of inverters left behind would turn the rest of the chain, so one takes their place.
    if {$inverters % 2} {
      set block [ord::get_db_block]
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] "eco_scan_inverter_$scan_inverters"]
      set net [odb::dbNet_create $block "eco_scan_inverter_net_$scan_inverters"]
      [$inverter findITerm A] connect $feed
      [$inverter findITerm Y] connect $net
      lassign [$flop getLocation] x y
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
      lappend ::new_cells $inverter
      set feed $net
      incr scan_inverters
    }
    $pin connect $feed
    lset chains $chain [lreplace $flops $index $index]
    return $chain
  }
  error "scan flop [$flop getName] is on no chain"
}
proc insert_flop {flop chain before} {
  global chains
  set flops [lindex $chains $chain]
  set index [lsearch -exact $flops $before]
  set si [$before findITerm SI]
  set feed [$si getNet]
  [$flop findITerm SI] connect $feed
  $si disconnect
  $si connect [output_net $flop QN]
  lset chains $chain [linsert $flops $index $flop]
}

# PATCH
# Lines of the netlist difference: new cells and registers, registers whose pins change, output
# ports and macro pins that take new logic, removed registers and the cells expected to die.
set patch {}
set file [open $::env(ECO_PATCH)]
while {[gets $file line] >= 0} {
  if {[string trim $line] ne ""} { lappend patch $line }
}
close $file

proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

# Net of a reference of the patch. Input ports are taken behind their port buffer.
set tie_count 0
proc reference_net {reference load} {
  global tie_count
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net { return [patch_net $name] }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "cell $name of the patch is not in the layout" }
      return [output_net $inst $pin]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    const {
      set master [[ord::get_db] findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set tie [odb::dbInst_create $block $master "eco_tie_$tie_count"]
      set net [odb::dbNet_create $block "eco_tie_net_$tie_count"]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
      lappend ::new_cells $tie
      if {$load ne ""} { dict set ::ties $tie $load }
      incr tie_count
      return $net
    }
  }
  error "unknown reference $reference"
}

proc scan_master {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> size flavor]} {
    return SDFHx${size}_ASAP7_75t_$flavor
  }
  return $master
}

# NEW CELLS
set new_cells {}
set new_flops {}
set ties {}
set deferred {}
foreach line $patch {
  set kind [lindex $line 0]
  if {$kind eq "register" && [lindex $line 1] eq "add"} {
    lassign $line - - name master pins
    set plain 0
    foreach pattern $scan_exclude {
      if {[string match $pattern $name]} { set plain 1 }
    }
    if {!$plain} { set master [scan_master $master] }
    # Brackets in a flat register name are escaped, as the netlist reader stores them.
    set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
    lappend new_flops $inst
  } elseif {$kind eq "cell"} {
    lassign $line - name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  } else {
    continue
  }
  if {$inst eq "NULL"} { error "cannot make $name ($master)" }
  lappend new_cells $inst
  foreach connection $pins {
    lassign $connection pin reference
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} {
      $iterm connect [patch_net [lindex $reference 1]]
    } else {
      lappend deferred $iterm $reference
    }
  }
}

# Clock pins wait for the placement, which gives the leaf of the clock tree.
foreach {iterm reference} $deferred {
  if {$reference eq {port clk} && [[$iterm getMTerm] getName] eq "CLK"} continue
  $iterm connect [reference_net $reference [$iterm getInst]]
}

# CHANGED REGISTERS, PORTS AND MACRO PINS
foreach line $patch {
  switch [lindex $line 0] {
    register {
      lassign $line - action name
      set inst [$block findInst $name]
      if {$inst eq "NULL" && $action ne "add"} { error "register $name of the patch is not in the layout" }
      if {$action eq "change"} {
        lassign $line - - - new_name master pins
        if {![string match DFFHQN* $master]} { error "register $name becomes a $master, which the ECO cannot swap in" }
        if {$new_name ne $name} { puts "eco: register $name keeps its name, synthesis calls it $new_name" }
        foreach connection $pins {
          lassign $connection pin reference
          set iterm [$inst findITerm $pin]
          $iterm disconnect
          $iterm connect [reference_net $reference $inst]
        }
      } elseif {$action eq "remove"} {
        if {[is_scan_flop $inst]} { unlink_flop $inst }
        odb::dbInst_destroy $inst
      }
    }
    port {
      # The port buffer stays, and the first buffer behind the logic takes the new net.
      lassign $line - name reference
      set pin [$block findBTerm $name]
      set net [$pin getNet]
      while {[set driver [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set pin [[$driver getInst] findITerm A]
        set net [$pin getNet]
      }
      $pin disconnect
      $pin connect [reference_net $reference ""]
    }
    macro {
      lassign $line - name pins
      set inst [$block findInst $name]
      foreach connection $pins {
        lassign $connection pin reference
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect [reference_net $reference $inst]
      }
    }
  }
}

# DEAD LOGIC
# Cells whose outputs no longer reach a load are removed until none is left. Flops, macros and
# cells that had no load as routed are left alone.
set expected_dead [llength [lsearch -all -index 0 $patch dead]]
set swept 0
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $inst] || [regexp {^(SDF|DFF)} [$master getName]]} continue
    if {[dict exists $idle_before [$inst getName]] || [lsearch -exact $new_cells $inst] >= 0 || [has_loads $inst]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { lappend nets [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    incr swept
    set sweeping 1
  }
}
puts "eco: $swept cells swept, $expected_dead expected by the netlist difference"

# PLACEMENT
# Each new cell starts at the mean place of the pins it connects to (the driver of each input net
# and the loads of each output net), new cells following each other for a few rounds, and is then
# legalized with every other cell locked.
proc term_place {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set new_names {}
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
set anchors {}
set neighbours {}
foreach inst $new_cells {
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {[$iterm isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal]} { lappend others $other }
    }
    foreach other $others {
      if {[dict exists $new_names [[$other getInst] getName]]} {
        lappend moving [$other getInst]
      } else {
        lappend fixed [term_place $other]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend fixed [term_place $bterm]
    }
  }
  if {[dict exists $ties $inst]} { lappend moving [dict get $ties $inst] }
  dict set anchors $inst $fixed
  dict set neighbours $inst $moving
}
set all_fixed [concat {*}[dict values $anchors]]
set centre_x 0.0
set centre_y 0.0
foreach point $all_fixed {
  set centre_x [expr {$centre_x + [lindex $point 0] / double([llength $all_fixed])}]
  set centre_y [expr {$centre_y + [lindex $point 1] / double([llength $all_fixed])}]
}
set places {}
foreach inst $new_cells { dict set places $inst [list $centre_x $centre_y] }
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set points [dict get $anchors $inst]
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $places $other]} {
        lappend points [dict get $places $other]
      } else {
        lappend points [list {*}[$other getLocation]]
      }
    }
    if {[llength $points] == 0} continue
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set places $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Locks every placed old cell and returns them, for a placement step that may move new cells only.
proc lock_old_cells {} {
  global block new_names
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}
proc legalize_new_cells {} {
  set locked [lock_old_cells]
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
# The mean places draw the new cells of one cone together, so they are spread by a global placement
# in which every old cell is held, and only then legalized.
# A level may name boxes that new cells keep clear of, where release 1.0's routes were already
# crowded. They hold through every placement of the stage.
set eco_blockages {}
if {[info exists eco_keep_clear]} {
  foreach box $eco_keep_clear {
    lassign [lmap value $box { ord::microns_to_dbu $value }] x1 y1 x2 y2
    lappend eco_blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  }
}
set held [lock_old_cells]
proc port_places {} {
  global block
  lmap bterm [$block getBTerms] {
    set box [$bterm getBBox]
    list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set port_places [port_places]
global_placement -incremental -density $eco_density {*}$eco_place_args
foreach inst $held { $inst setPlacementStatus PLACED }
if {$port_places ne [port_places]} {
  error "eco: global placement moved a port"
}
legalize_new_cells

# SCAN
# New flops take the clock leaf and scan enable net of the nearest old flop on the chains that take
# them. Those chains keep even lengths (the partition's shift bench derives chain c as the flops
# from c N / 4 to (c + 1) N / 4), so each new flop joins the nearest chain that is still short,
# before its nearest flop there.
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}
proc nearest {inst candidates} {
  set best ""
  foreach candidate $candidates {
    set length [distance $inst $candidate]
    if {$best eq "" || $length < $best_length} {
      set best $candidate
      set best_length $length
    }
  }
  return $best
}
# Of the six nearest old flops, the one whose clock arrives latest lends its leaf, which gives the
# new flop's logic, all of it on new paths, the most time.
proc nearest_few {inst candidates count} {
  set ranked {}
  foreach candidate $candidates {
    lappend ranked [list [distance $inst $candidate] $candidate]
  }
  lmap pair [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]] { lindex $pair 1 }
}
proc clock_arrival {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} { error "no clock pin found for [$inst getName]" }
  get_property $pin arrival_max_rise
}
set old_flops [concat {*}$chains]
foreach flop $new_flops {
  set neighbour ""
  foreach candidate [nearest_few $flop $old_flops 6] {
    set arrival [clock_arrival $candidate]
    if {$neighbour eq "" || $arrival > $latest} {
      set neighbour $candidate
      set latest $arrival
    }
  }
  [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  if {[is_scan_flop $flop]} {
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  }
}

set joining [lmap flop $new_flops { if {[is_scan_flop $flop]} { set flop } else continue }]

# Flops that will join count into the totals first, then the chains are evened out: a chain
# above its share gives its flop nearest to a short chain.
set chain_moves 0
proc shortfalls {extra} {
  global chains
  set total [expr {[llength [concat {*}$chains]] + $extra}]
  set count [llength $chains]
  set result {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend result [expr {($chain + 1) * $total / $count - $chain * $total / $count - [llength [lindex $chains $chain]]}]
  }
  return $result
}
while 1 {
  set shortfall [shortfalls [llength $joining]]
  set long [lsearch -exact -integer -all [lmap value $shortfall { expr {$value < 0} }] 1]
  if {[llength $long] == 0} break
  set from [lindex $long 0]
  set best ""
  foreach to [lsearch -all -exact [lmap value $shortfall { expr {$value > 0} }] 1] {
    foreach flop [lindex $chains $from] {
      set before [nearest $flop [lindex $chains $to]]
      set length [distance $flop $before]
      if {$best eq "" || $length < $best} {
        set best $length
        set move [list $flop $to $before]
      }
    }
  }
  lassign $move flop to before
  unlink_flop $flop
  insert_flop $flop $to $before
  incr chain_moves
}
set pairs {}
foreach flop $joining {
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set before [nearest $flop [lindex $chains $chain]]
    lappend pairs [list [distance $flop $before] $flop $chain]
  }
}
set shortfall [shortfalls [llength $joining]]
set placed {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair length flop chain
  if {[dict exists $placed $flop] || [lindex $shortfall $chain] <= 0} continue
  set before [nearest $flop [lindex $chains $chain]]
  insert_flop $flop $chain $before
  lset shortfall $chain [expr {[lindex $shortfall $chain] - 1}]
  dict set placed $flop 1
  puts "eco: [$flop getName] joins scan chain [lindex $chain_ports $chain] before [$before getName]"
}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set port [lindex $chain_ports $chain]
  set traced [scan_chain $port]
  if {$traced ne [lindex $chains $chain]} { error "scan chain $port does not trace as stitched" }
  puts "eco: scan chain $port holds [llength $traced] flops"
}

# OLD DRIVERS, NEW LOADS
# An old cell is held at its size, so a net that it drives and that gained data loads of new cells
# hands those loads to a new buffer beside them. Where a level gives a reach and a new load lies
# farther from the driver, the buffer stands beside the driver instead, so that the old wire keeps
# its length and the new buffer drives the long one. The old cell then sees one more input pin, and
# repair may size the buffer and add to it. Clock and scan enable pins keep their nets, while a scan
# input takes the buffer too, which gives hold repair a net of its own to pad. Old cells are
# locked meanwhile, so that only the buffers are legalized.
set split_locked [lock_old_cells]
set split_buffers 0
foreach net [$block getNets] {
  if {![dict exists $wired_before [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $new_names [[$driver getInst] getName]]} continue
  set loads {}
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE}} continue
    set inst_name [[$iterm getInst] getName]
    if {![dict exists $new_names $inst_name]} continue
    lappend loads [get_pins [string map {[ \\[ ] \\]} $inst_name]/[[$iterm getMTerm] getName]]
    lassign [[$iterm getInst] getLocation] x y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {[llength $loads] == 0} continue
  set place {}
  if {[info exists eco_split_reach] && $far > [ord::microns_to_dbu $eco_split_reach]} {
    set place [list -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]]]
  }
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads {*}$place \
                -buffer_name eco_split_$split_buffers -net_name eco_split_net_$split_buffers]
  # The buffer's name gets a number appended. The partition's signed-off ECO listed the given name
  # instead, which left its split buffers held at their inserted size and place, and it keeps that
  # so that its database and views stay those of its sign-off.
  if {![info exists eco_split_reach]} {
    set name eco_split_$split_buffers
  } elseif {[catch {$buffer getName} name]} {
    set name [get_full_name $buffer]
  }
  dict set new_names $name 1
  incr split_buffers
}
puts "eco: $split_buffers old nets hand their new loads to a buffer"
detailed_placement
foreach inst $split_locked { $inst setPlacementStatus PLACED }

# REPAIR
# Only new cells may be sized or added, so every old cell is locked in place and held, and so is
# every old net.
estimate_parasitics -placement
set held {}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  $inst setDoNotTouch 1
  lappend held $inst
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $wired_before [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
# Repair may spend area on the new cells freely, since their paths run through old cells that it
# cannot change.
set_opt_config -area_per_period 30
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -remap

# Hold repair can leave a few endpoints (RSZ-0064). Each new or changed register that still misses
# hold gets a buffer before its D pin.
set patched_registers {}
foreach line $patch {
  if {[lrange $line 0 1] in {{register change} {register add}}} { lappend patched_registers [lindex $line 2] }
}
set hold_buffers 0
foreach name $patched_registers {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/D]
  if {$pin eq ""} continue
  for {set added 0} {$added < 4 && [get_property $pin slack_min] < 0} {incr added} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    incr hold_buffers
  }
}

# Old cells on paths that still miss setup, and only those, may change threshold flavor. Flavors
# share the footprint, so the cell keeps its place and its wires.
foreach object $held {
  if {[string match *dbInst* $object]} { $object setDoNotTouch 0 }
}
foreach inst $locked { $inst setPlacementStatus PLACED }
repair_timing -setup -sequence vt_swap -match_cell_footprint -few_cells
foreach inst $locked { $inst setPlacementStatus LOCKED }
detailed_placement
foreach object $held { $object setDoNotTouch 0 }
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] {
  if {![dict exists $as_routed [$inst getName]]} { dict set new_names [$inst getName] 1 }
}
foreach blockage $eco_blockages { odb::dbBlockage_destroy $blockage }
check_placement

# REROUTE
# Every net whose pins changed, or whose cells moved or changed size, loses its wire. A change of
# threshold flavor alone keeps the wires.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $wired_before $name]} continue
  set changed [expr {[dict get $wired_before $name] ne [net_terms $net]}]
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![dict exists $footprint_routed $inst_name] || [dict get $footprint_routed $inst_name] ne [cell_footprint [$iterm getInst]]} {
      set changed 1
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set new_nets 0
foreach net [$block getNets] {
  if {![dict exists $wired_before [$net getName]] && [$net getSigType] ni {POWER GROUND}} { incr new_nets }
}
puts "eco: $rerouted nets lose their wires, $new_nets new nets"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# DETAILED ROUTE
# A route on a routed block can stop at a pin without access (DRT-1231) on a net that the patch did
# not touch. The nets that the message names lose their wires too, and the route runs again.
lassign [split $signal_layers -] bottom_layer top_layer
proc route_patch {} {
  global block bottom_layer top_layer reports rerouted
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    if {![catch {detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
                   -output_drc $reports/eco_drc.rpt} message]} {
      return
    }
    if {![string match *DRT-1231* $message]} { error $message }
    set cleared 0
    foreach word [regexp -all -inline {[^\s,;:()']+} $message] {
      set net [$block findNet $word]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
      incr rerouted
    }
    if {$cleared == 0} { error "no net to clear in: $message" }
    puts "eco: DRT-1231, $cleared more nets routed again"
  }
  error "detailed route still stops at DRT-1231"
}
route_patch

# Rerouted long nets can break antenna rules again, so the repair and the route are repeated.
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/eco_antenna.rpt] > 0} {incr round} {
  repair_antennas -jumper_only
  route_patch
}

# Markers that the detailed route left, if any, get one more route, which goes on from the wires,
# and are then mended before the extraction, which keeps no parasitics while wires short.
proc route_markers {} {
  global reports
  set drc_file [open $reports/eco_drc.rpt]
  set count [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
  return $count
}
puts "eco: [route_markers] markers after detailed route"
if {[route_markers] > 0} {
  route_patch
  puts "eco: [route_markers] markers after a second detailed route"
}
if {[route_markers] > 0} {
  puts "eco: [eco_mend_route] markers after mending"
}

# ROUTED REPAIR
# The last setup misses are repaired on extracted routes, with every old cell and net held again.
foreach object $held { $object setDoNotTouch 1 }
foreach inst $locked { $inst setPlacementStatus LOCKED }
eco_routed_repair $platform $hold_margin
foreach object $held { $object setDoNotTouch 0 }
foreach inst $locked { $inst setPlacementStatus PLACED }
set antenna_count [check_antennas -report_file $reports/eco_antenna.rpt]
drt::check_drc -output_file $reports/eco_drc_check.rpt
set drc_file [open $reports/eco_drc_check.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file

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

eco_save

# FROZEN FIGURES
set added 0
set removed 0
set resized 0
set moved 0
set present {}
foreach inst [$block getInsts] {
  if {[is_physical $inst]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $as_routed $name]} {
    incr added
    continue
  }
  lassign [dict get $as_routed $name] master x y orient
  lassign [cell_state $inst] now_master now_x now_y now_orient
  if {$master ne $now_master} { incr resized }
  if {$x != $now_x || $y != $now_y || $orient ne $now_orient} { incr moved }
}
set removed_list [open $reports/eco_removed.txt w]
dict for {name state} $as_routed {
  if {![dict exists $present $name] && ![dict exists $physical $name]} {
    incr removed
    puts $removed_list $name
  }
}
close $removed_list

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set slack_after [slack_figures]
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
set summary [open $reports/eco_summary.rpt w]
puts $summary "cells_added $added"
puts $summary "cells_removed $removed"
puts $summary "cells_resized $resized"
puts $summary "cells_moved $moved"
puts $summary "nets_rerouted [expr {$rerouted + $new_nets}]"
puts $summary "cells_swept $swept"
puts $summary "split_buffers $split_buffers"
puts $summary "hold_buffers $hold_buffers"
puts $summary "scan_chain_moves $chain_moves"
puts $summary "scan_inverters $scan_inverters"
puts $summary "drc_after_route $drc_count"
puts $summary "antenna_after_route $antenna_count"
foreach {key value} $slack_before { puts $summary "${key}_before_ps $value" }
foreach {key value} $slack_after { puts $summary "${key}_after_routed_ps $value" }
puts $summary "run_s [expr {[clock seconds] - $started}]"
close $summary
