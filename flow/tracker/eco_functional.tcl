source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
set reports $build/reports
file mkdir $reports
set started [clock seconds]

# FROZEN DATABASE
read_db $::env(ECO_DB)
source $platform/setRC.tcl
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]
set db [ord::get_db]

# The partition was laid out without SLVT cells. The ECO's new cells and the threshold swaps of old
# cells on its paths may use them, since the subsystem's share stays far below its limit of 28%.
unset_dont_use {*_ASAP7_75t_SL}

proc slack_figures {} {
  set figures {}
  foreach corner {slow fast} {
    foreach {check kind} {setup max hold min} {
      lappend figures ${check}_$corner [format %.1f [worst_slack -$kind -corner $corner]]
    }
  }
  return $figures
}

# The frozen parasitics come from the extractor that sign-off runs.
read_spef $::env(ECO_SPEF)
set slack_before [slack_figures]
puts "eco slack before (ps): $slack_before"

# The partition's four chains all run on clk_core.
set chain_ports {0 1 2 3}
set eco_density 0.70
proc eco_save {} { save_stage route }
source flow/eco_patch.tcl
