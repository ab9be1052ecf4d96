set block [ord::get_db_block]

# SCAN ENABLE AND FLOPS
set enable_net [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  [$inst findITerm SE] connect $enable_net
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
if {[llength $flops] < $scan_chains} { error "only [llength $flops] scan flops for $scan_chains chains" }

# Connects the SI pin to a net, first taking away the constant that synthesis may have left.
proc connect_scan_input {inst net} {
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# Returns the net on a flop's QN, making one for a flop whose output nothing reads.
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# CHAINS
# The flops are cut into vertical strips of equal count, one a chain. In each strip the chain
# climbs the west half and comes back down the east half, so it starts and ends near its ports
# on the south edge. QN feeds the next SI, so every flop inverts the shifted data.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
for {set c 0} {$c < $scan_chains} {incr c} {
  set strip [lrange $flops [expr {$c * $total / $scan_chains}] [expr {($c + 1) * $total / $scan_chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set climb [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set descent [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set chain [concat $climb $descent]

  set scan_in_net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set previous ""
  foreach entry $chain {
    set inst [lindex $entry 0]
    if {$previous eq ""} {
      connect_scan_input $inst $scan_in_net
    } else {
      connect_scan_input $inst [scan_output_net $previous]
    }
    set previous $inst
  }

  # The port leaves its tie-off net and joins the last flop's output.
  set port [$block findBTerm "scan_out\[$c\]"]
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
  puts "scan chain $c: [llength $chain] flops"
}
