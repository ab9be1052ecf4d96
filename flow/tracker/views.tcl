source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage final
set corner $::env(VIEW_CORNER)
read_spef $::env(VIEW_SPEF)

# VIEWS
file mkdir $build/views
set suffix [dict get {slow ss typical tt fast ff} $corner]
write_timing_model -corner $corner -library_name tracker_$suffix $build/views/tracker_$suffix.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/tracker.lef
}
