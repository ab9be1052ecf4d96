set block [ord::get_db_block]
set swapped 0

# SWAP TO SCAN FLOPS
# The SDFH of the same size and flavor takes the flop's name and its D, CLK and QN nets. SE and
# SI stay open until the chains are stitched. Synchronizer stages stay plain flops, so that no
# chain starts or ends on one.
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavor]} continue
  set plain 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} { set plain 1 }
  }
  if {$plain} continue
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavor]

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan flops: $swapped"
