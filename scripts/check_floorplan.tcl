set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
set root [file dirname [file dirname [file normalize [info script]]]]

# TARGETS
# The outline is release 1.0's, sized for 52% of its logic, and every release starts at 52% in it.
set target_outline {66.744 133.380}
set target_utilization 0.52
set utilization_tolerance 0.005
set target_aspect 2.0
set aspect_tolerance 0.01
set estimate_reach 29.0
set centre_reach 5.0
set least_halo 1.0
set top_layer M6
set pin_layer M5
set pin_track_offset 0.012          ;# M5 tracks of the platform
set pin_track_pitch 0.048
set chain_count 4
set macro_rules {
  fakeregfile_128x64 {MY north}
  fakeregfile_64x64 {MY south}
}

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# FLOW SETTINGS
source $root/flow/tracker/settings.tcl
if {$die_size ne $target_outline} {
  fail "flow outline $die_size um, frozen $target_outline um"
}
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  if {[lindex [split $layers -] end] ne $top_layer} {
    fail "flow routes $kind nets on $layers, above or below $top_layer"
  }
}

# DIE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
if {abs($aspect - $target_aspect) > $aspect_tolerance * $target_aspect} {
  fail [format "die aspect %.3f, planned %.1f" $aspect $target_aspect]
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
if {abs([um [$die dx]] - [lindex $target_outline 0]) > 1e-3 || abs([um [$die dy]] - [lindex $target_outline 1]) > 1e-3} {
  fail [format "die %.3f x %.3f um, frozen %s um" [um [$die dx]] [um [$die dy]] $target_outline]
}
puts [format "utilization %.3f, die %.2f x %.2f um" $utilization [um [$die dx]] [um [$die dy]]]
if {$stage eq "floorplan" && abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization %.3f at the floorplan, planned %.3f +/- %.3f" $utilization $target_utilization $utilization_tolerance]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [[$inst getMaster] getName]
  if {![dict exists $macro_rules $name]} {
    fail "macro [$inst getName] ($name) has no planned place"
    continue
  }
  lassign [dict get $macro_rules $name] orientation half
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "macro [$inst getName] is [$inst getOrient], planned $orientation"
  }
  if {[$box xMin] != [$core xMin]} {
    fail "macro [$inst getName] is [um [expr {[$box xMin] - [$core xMin]}]] um off the core's west edge"
  }
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  if {($half eq "north") != ($centre > $middle)} {
    fail "macro [$inst getName] is not in the $half half"
  }
}

# KEEP-OUTS
foreach inst $macros {
  set box [$inst getBBox]
  set reach [expr {round($least_halo * $dbu)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $reach && [$row_box xMax] > [$box xMin] - $reach &&
        [$row_box yMin] < [$box yMax] + $reach && [$row_box yMax] > [$box yMin] - $reach} {
      fail "row [$row getName] lies within $least_halo um of macro [$inst getName]"
      break
    }
  }
}

# PINS
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "pin $name is not placed"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach shape [[lindex $bpins 0] getBoxes] {
    set layer [[$shape getTechLayer] getName]
    if {$layer ne $pin_layer} { fail "pin $name is on $layer, planned $pin_layer" }
  }
  set track_offset [expr {$x - [$die xMin] - round($pin_track_offset * $dbu)}]
  if {$track_offset % round($pin_track_pitch * $dbu)} {
    fail "pin $name at x = [um $x] um is off the $pin_layer track grid"
  }
  set north [expr {[$box yMax] == [$die yMax]}]
  set south [expr {[$box yMin] == [$die yMin]}]
  switch -glob $name {
    sym_* {
      if {!$north} { fail "pin $name is not on the north edge" }
    }
    est_* {
      if {!$south || [um [expr {$x - [$die xMin]}]] > $estimate_reach} {
        fail "pin $name is not on the south edge within $estimate_reach um of the west edge"
      }
    }
    clk - rst_n {
      if {!$south || abs([um [expr {$x - $die_middle}]]) > $centre_reach} {
        fail "pin $name is not at the middle of the south edge"
      }
    }
    default {
      if {!$south} { fail "pin $name is not on the south edge" }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_layer} {
          fail "supply pin [$bterm getName] on [[$box getTechLayer] getName], planned $top_layer"
        }
      }
    }
  }
}

# ROUTING LAYERS
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      fail "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# SCAN CHAINS
# Follows each chain from scan_in[c] to scan_out[c] through the buffers and inverter pairs that
# repair put in. A load is {pin inverted}, where inverted counts the inverters on the way.
proc repeater_output {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB|CKBUF|INV|CKINV)} $name -> kind]} { return {} }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [list [$iterm getNet] [string match *INV $kind]] }
  }
  return {}
}
proc loads {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [repeater_output [$iterm getInst]] next inverts
    if {$next ne "" && $next ne "NULL"} {
      lappend found {*}[loads $next [expr {($inverted + $inverts) % 2}]]
    } else {
      lappend found [list $iterm $inverted]
    }
  }
  foreach bterm [$net getBTerms] { lappend found [list $bterm $inverted] }
  return $found
}

set scan_flops {}
set clock_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { dict set scan_flops [$inst getName] 0 }
  if {[string match ICG* $master]} { dict set clock_gates [$inst getName] 0 }
}
set enable_port [$block findBTerm scan_en]
if {$stage ne "floorplan" && $enable_port eq "NULL"} {
  fail "no port scan_en"
} elseif {$stage ne "floorplan"} {
  # scan_en reaches the scan enable of every scan flop and the test enable of every clock gate, so
  # that shift clocks every flop.
  set flop_loads 0
  set gate_loads 0
  foreach entry [loads [$enable_port getNet]] {
    lassign $entry load inverted
    if {![string match *ITerm* $load] || [[$load getMTerm] getName] ne "SE" || $inverted} continue
    set name [[$load getInst] getName]
    if {[dict exists $scan_flops $name]} { incr flop_loads }
    if {[dict exists $clock_gates $name]} { incr gate_loads }
  }
  if {$flop_loads != [dict size $scan_flops]} {
    fail "scan_en reaches $flop_loads of [dict size $scan_flops] scan flops"
  }
  if {$gate_loads != [dict size $clock_gates]} {
    fail "scan_en reaches the test enable of $gate_loads of [dict size $clock_gates] clock gates"
  }
  puts "scan enable: [dict size $scan_flops] scan flops, [dict size $clock_gates] clock gates"

  set lengths {}
  for {set c 0} {$c < $chain_count} {incr c} {
    set port [$block findBTerm "scan_in\[$c\]"]
    if {$port eq "NULL"} { fail "no port scan_in\[$c\]"; continue }
    set net [$port getNet]
    set length 0
    set ended 0
    while {!$ended} {
      set next ""
      foreach entry [loads $net] {
        lassign $entry load inverted
        if {$inverted} continue
        if {[string match *BTerm* $load]} {
          if {[$load getName] eq "scan_out\[$c\]"} { set ended 1 }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          set next [$load getInst]
        }
      }
      if {$ended} break
      if {$next eq ""} { fail "chain $c stops after $length flops at net [$net getName]"; break }
      set name [$next getName]
      if {[dict get $scan_flops $name]} { fail "chain $c passes $name twice"; break }
      dict set scan_flops $name 1
      incr length
      set net [[$next findITerm QN] getNet]
    }
    lappend lengths $length
  }
  set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
  if {$unchained} { fail "$unchained scan flops are on no chain" }
  puts "scan chains: $lengths"
  if {[llength $lengths] == $chain_count &&
      [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chains are not balanced: $lengths"
  }
}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![string match *sync* [$inst getName]]} {
    fail "flop [$inst getName] was not made a scan flop"
    break
  }
}

if {$failures} {
  puts "floorplan check: $failures failures in $def_file"
  exit 1
}
puts "floorplan check: passed for $def_file"
exit 0
