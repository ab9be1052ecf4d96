set platform $::env(FLOW_HOME)/platforms/asap7

# TIMING VIEWS
# Setup is repaired at SS and hold at both corners, so every view comes in SS and FF.
define_corners slow fast
foreach {corner code suffix} {slow SS ss fast FF ff} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    read_liberty -corner $corner $::env(TRACKER_VIEWS)/tracker_$suffix.lib
    read_liberty -corner $corner views/cpr_pll_$suffix.lib
}

# CELLS KEPT OUT OF REPAIR
# The 1p and p5 strengths crowd the pins, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4*}
