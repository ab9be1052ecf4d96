# PINS
# Every pin stands where release 1.0's layout put it, so that the chip's integration holds through
# later releases. Those places followed these rules: clock and reset on M5 tracks ten pitches either
# side of the middle of the south edge; symbols on the north edge; estimates on the south edge within
# reach of the west edge; settings, status and scan on the rest of the south edge; every pin on M5,
# because a mirrored copy at the top can be put on the track grid of one layer only.
source [file dirname [info script]]/pin_table.tcl
