source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage route

# FINAL VIEWS
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
