set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

# CLOCK AND RESET
# Both take M5 tracks ten pitches either side of the middle of the south edge. A pin off the
# track grid leaves a violation that the router cannot mend.
set tracks [lsort -integer [[$block findTrackGrid [[$block getTech] findLayer M5]] getGridX]]
set middle [lsearch -bisect -integer $tracks [expr {[$die dx] / 2}]]
place_pin -pin_name clk -layer M5 -pin_size {0.024 0.2} \
  -location [list [expr {[lindex $tracks [expr {$middle - 10}]] / double($dbu)}] 0.1]
place_pin -pin_name rst_n -layer M5 -pin_size {0.024 0.2} \
  -location [list [expr {[lindex $tracks [expr {$middle + 10}]] / double($dbu)}] 0.1]

# SIGNAL PINS
# Symbols on the north edge, estimates on the south edge within reach of the west edge, and the
# rest of the south edge for settings, status and scan. Every pin is on M5, because a mirrored
# copy at the top can be put on the track grid of one layer only, and M3 and M5 share no axis.
set north [get_ports {sym_in_valid sym_in_pilot sym_in_data[*] sym_out_valid sym_out_data[*]}]
set estimates [get_ports {est_out_valid est_out_block[*] est_out_data[*] est_in_valid est_in_block[*] est_in_data[*]}]
set south [get_ports {blk_strobe blk_index[*] cfg_* status_* scan_en scan_in[*] scan_out[*]}]

set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $estimates -region [format "bottom:0.5-%.2f" [expr {$estimate_pin_reach - 0.5}]]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" $estimate_pin_reach [expr {$die_width - 0.5}]]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0.5
