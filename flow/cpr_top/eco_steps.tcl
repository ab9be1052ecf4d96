# Steps shared by the top's ECO scripts, which set block, reports, bottom_layer and top_layer.

# Legalizes the cells named in $names with every other placed cell locked.
proc legalize_only {names} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $names || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}

# Adds to the dict $nets (net name to 1) the signal nets on the pins of the cells named in $names.
proc add_cell_nets {nets names} {
  global block
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] 1
    }
  }
  return $nets
}

# Routes again the nets named in the keys of $nets, inside an incremental global route that the
# caller started, then detailed routes and checks. The reports are named after $prefix. Returns the
# count of DRC markers.
proc route_nets_again {nets label prefix} {
  global block reports bottom_layer top_layer
  foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [dict size $nets] nets routed again after the $label"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $reports/${prefix}_drc.rpt
  drt::check_drc -output_file $reports/${prefix}_drc_check.rpt
  set drc_file [open $reports/${prefix}_drc_check.rpt]
  set count [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
  return $count
}
