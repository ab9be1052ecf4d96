[files]
synth = "$layout/synth/cpr_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_top_shift.sdc"]

[[macro]]
name = "cpr_pll"
lef = "views/cpr_pll.lef"
lib = { slow = "views/cpr_pll_ss.lib", typical = "views/cpr_pll_tt.lib", fast = "views/cpr_pll_ff.lib" }
model = ["models/cpr_pll_model.sv"]

[[macro]]
name = "tracker"
lef = "$partition/views/tracker.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/views/tracker_ss.lib", typical = "$partition/views/tracker_tt.lib", fast = "$partition/views/tracker_ff.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan flops are swapped in after the floorplan and stitched after the first placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after the first global placement"

# Register bits above bit 19 exist only in ID, so the read data bits that ID leaves 0 are constant.
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register implements these read data bits, and the interface defines them as 0"

# Bursts are taken as single transfers and protection is ignored, as the interface states, and no
# register holds write data above bit 19.
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite signals that the interface ignores, and write data bits that no register holds"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "subsystem reset pin, asserted asynchronously and released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.apply_ack", "u_config.apply_request", "u_config.ready", "u_config.reload_pending", "u_core_reset.core_reset_n", "u_flags.clear_ack", "u_flags.clear_request", "u_flags.flags", "u_pll.lock"]
reason = "apply and clear handshakes, core reset state, sticky flags and PLL lock, each a level into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.holding_window", "u_registers.holding_kp_shift", "u_registers.holding_ki_shift", "u_registers.holding_enable", "u_registers.holding_offset"]
to = ["u_config.shadow_*"]
reason = "the holding registers stay still from the apply request to its acknowledge, and the core loads its shadows only on the synchronized request"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tracker_*.scan_in"]
modes = ["func"]
reason = "scan inputs of the partitions' chains; in function scan_en is 0, so no flop takes its scan input"
