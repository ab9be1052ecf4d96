set results $::env(CPR_TOP_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set handoff $results/handoff
set corner $::env(VIEW_CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]
set suffix [dict get {slow ss typical tt fast ff} $corner]

# DESIGN
read_db $results/final.odb
define_corners $corner
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
read_liberty $::env(TRACKER_VIEWS)/tracker_$suffix.lib
read_liberty views/cpr_pll_$suffix.lib
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(VIEW_SPEF)

# VIEWS
write_timing_model -corner $corner -library_name cpr_top_$suffix $handoff/cpr_top_$suffix.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/cpr_top.lef
}
