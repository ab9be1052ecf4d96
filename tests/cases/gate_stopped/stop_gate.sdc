# One partition's pilot gate held shut, so its flops see no clock.
set_case_analysis 0 [get_pins {u_tracker_0/u_correlator.u_gate_pilots.u_cell/ENA}]
