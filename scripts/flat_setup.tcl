set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# INPUTS
# Both levels' final netlists and parasitics; a missing one stops the check.
set inputs {}
foreach name {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not given"
        exit 1
    }
    foreach path $::env($name) {
        if {![file readable $path]} {
            puts "FAIL: $name names $path, which is missing"
            exit 1
        }
    }
    dict set inputs $name $::env($name)
}
set corners slow
if {[info exists ::env(FLAT_CORNERS)]} { set corners $::env(FLAT_CORNERS) }

# LIBRARIES
# The partition is linked from its netlist, so its own views are not read.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef views/cpr_pll.lef

define_corners {*}$corners
foreach corner $corners {
    set code [dict get {slow SS fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
    read_liberty -corner $corner views/cpr_pll_[string tolower $code].lib
}

# NETLISTS
read_verilog [dict get $inputs FLAT_PARTITION_NETLIST]
read_verilog [dict get $inputs FLAT_TOP_NETLIST]
link_design -hier cpr_top

# PARASITICS
# One extraction serves every copy of the partition, each under its own instance.
for {set lane 0} {$lane < 8} {incr lane} {
    if {[llength [get_cells -quiet u_tracker_$lane]] != 1} {
        puts "FAIL: partition copy u_tracker_$lane is not linked"
        exit 1
    }
    read_spef -path u_tracker_$lane [dict get $inputs FLAT_PARTITION_SPEF]
}
read_spef [dict get $inputs FLAT_TOP_SPEF]

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc [dict get $inputs FLAT_SDC] {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
# The register files have a typical view only, so they take twice the cells' derate, as in the partition's constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
