set platform $::env(FLOW_HOME)/platforms/asap7

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lef $::env(SPEF_LEFS) { read_lef $lef }
read_def $::env(SPEF_DEF)

# VIA RESISTANCE
# The technology LEF carries no cut resistance, so the platform's values go back in, in ohms a cut. V9 takes V8's.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# This extractor keeps a straight wire as one resistor and puts its coupling capacitance on the far node, as sign-off's
# does. The router's own extraction spreads both along the wire, which gave the coupled wires that climb a channel
# between partitions 30 to 40% less slew at their far end.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
