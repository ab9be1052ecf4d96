include = ["signoff/cpr_top.limits.toml", "signoff/cpr_top.sources.toml"]
design = "designs/cpr_top.json"
patience = 3

[vars]
layout = "build/cpr_top"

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
lef = "build/tracker/views/tracker.lef"
gds = "build/tracker/final.gds"
lib = { slow = "build/tracker/views/tracker_ss.lib", typical = "build/tracker/views/tracker_tt.lib", fast = "build/tracker/views/tracker_ff.lib" }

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

[[rebuilt]]
committed = "signoff/cpr_top.sources.toml"
built = "build/cpr_top/power_sources.toml"

# Scan flops are swapped in after the floorplan and stitched after the first placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after the first global placement"
