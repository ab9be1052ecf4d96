set platform $::env(FLOW_HOME)/platforms/asap7

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TRACKER_LEF)
read_lef views/cpr_pll.lef
read_def $::env(PICTURE_DEF)

# VIEW
# Supply straps and pin markers hide the cells at this scale.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1600 $::env(PICTURE)

# CONGESTION
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion
gui::set_display_controls "Heat Maps/Placement Density" visible false
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 1600 [file rootname $::env(PICTURE)]_congestion.png
exit
