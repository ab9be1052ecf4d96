set platform $::env(FLOW_HOME)/platforms/asap7

# TIMING VIEWS
# Setup is repaired at SS and hold at both corners, so every view comes in SS and FF.
# The files of each corner are kept, so that a second mode can be given scenes of its own.
define_corners slow fast
set corner_libraries {}
foreach {corner code suffix} {slow SS ss fast FF ff} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
        lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
        lappend files $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
        lappend files $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    lappend files $::env(TRACKER_VIEWS)/tracker_$suffix.lib views/cpr_pll_$suffix.lib
    foreach file $files { read_liberty -corner $corner $file }
    dict set corner_libraries $corner $files
}

# CELLS KEPT OUT OF REPAIR
# The 1p and p5 strengths crowd the pins, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4*}
