# CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the block's supply pins, which the
# top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The M5 pitch does not divide the core width, so past the last pair each row's east end hangs on
# its M1 and M2 rails, fed from the west only. Where that end is longer than a quarter pitch (the
# worst reach of a point load between two pairs), one more pair stands 0.3 um inside the east edge,
# as the first pair does at the west edge.
set core_box [[ord::get_db_block] getCoreArea]
set core_span [expr {[$core_box dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set strap_step [expr {0.12 + 0.072}]
set last_pair [expr {0.3 + floor(($core_span - 0.3 - $strap_step) / 5.4) * 5.4}]
set east_pair [expr {$core_span - 0.3 - $strap_step}]
if {$east_pair - $last_pair > 5.4 / 4} {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $east_pair -number_of_straps 1
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs bring their supply on M4 strips. Each draws about 5 mW, more than the two core strap
# pairs across it carry within the drop limit, so the SRAM grid has M5 straps of its own at a tenth
# of the core pitch. Its halo stays under the rows' cut of 2 um, where the core straps must still
# reach the first rail.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
