set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# INPUTS
foreach name {SDC_TOP SDC_NETLIST SDC_SPEF SDC_IN SDC_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not given"
        exit 1
    }
}
foreach name {SDC_NETLIST SDC_SPEF SDC_IN} {
    if {![file readable $::env($name)]} {
        puts "FAIL: $name names $::env($name), which is missing"
        exit 1
    }
}

# DESIGN
define_corners slow
source [file dirname [info script]]/cell_libraries.tcl
read_cell_libraries
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
foreach lib [expr {[info exists ::env(SDC_LIBS)] ? $::env(SDC_LIBS) : {}}] { read_liberty $lib }
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_TOP)
read_spef $::env(SDC_SPEF)

# CONSTRAINTS
# The project's SDC places its port budgets at the mean clock arrival of this layout through a helper of the sign-off
# command. The copy written here names the register that helper chose, so that it reads without the helper.
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT).body
if {[catch {open $::env(SDC_OUT).body} handle]} {
    puts "FAIL: $::env(SDC_OUT) was not written"
    exit 1
}
set text [read $handle]
close $handle
file delete $::env(SDC_OUT).body

# The figures are in the units of the ASAP7 libraries.
set handle [open $::env(SDC_OUT) w]
puts $handle "set_units -time ps -capacitance fF"
puts -nonewline $handle $text
close $handle
if {[string first "/opt/signoff" $text] >= 0 || ![regexp {reference_pin} $text]} {
    puts "FAIL: $::env(SDC_OUT) still needs the helper or names no reference pin"
    exit 1
}
puts "handoff sdc: $::env(SDC_OUT) written from $::env(SDC_IN)"
