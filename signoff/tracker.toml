include = "signoff/tracker.limits.toml"
design = "designs/tracker.json"

[files]
synth = "build/tracker/synth/tracker.v"
def = "build/tracker/final.def"
gds = "build/tracker/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tracker_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "cpr_pll"
model = ["models/cpr_pll_model.sv"]
