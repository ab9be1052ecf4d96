# FLOORPLAN
# Release 1.0 sized the outline for 52% of its logic, and the outline stays for the chip's
# integration. Release 2.0's logic starts at 55.4% of the core in it.
set die_size {66.744 133.380}
set core_margin 1.08                ;# four rows between core and die
set macro_halo 2.0
set tap_distance 25
set estimate_pin_reach 29.0         ;# est_* pins from the west edge
set delay_buffer_master fakeregfile_128x64
set history_master fakeregfile_64x64

# SCAN
set scan_chains 4
set scan_exclude {*sync*}          ;# synchronizer stages stay plain flops

# PLACEMENT
set place_density 0.62

# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_skew_limit 30
set clock_tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_slew_aim 50
set sram_gate_cell ICGx4_ASAP7_75t_L
set hold_margin 16                  ;# sign-off reads input hold up to 7 ps worse, flat timing a few ps

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set routing_adjustment 0.25
