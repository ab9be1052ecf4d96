include = ["signoff/tracker.limits.toml", "signoff/tracker_eco.frozen.toml"]
name = "tracker_eco"
design = "designs/tracker_eco.json"

[files]
synth = "build/eco/tracker/synth/tracker.v"
def = "build/eco/tracker/final.def"
gds = "build/eco/tracker/final.gds"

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

# Port budgets of the partition (doc/plan.rst, section "Partition port budgets").
# The first entry that matches binds for each key, so the mode-wide "*" entries come last.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "sym_in_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "sym_out_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [-0.02, 0.15]

# Scan flops are swapped in after the floorplan and stitched after the first placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after the first global placement"

# Synthesis names the bits of these unpacked arrays by index ([3][9]) and the RTL reader numbers
# them flat, so the register pairing of the RTL check misses them. The flow's equivalence run
# (make equiv) proves the placed netlist equal to the RTL with them included.
[[retimed]]
registers = ["u_corrector.column_real*", "u_corrector.column_imag*", "u_interpolator.current_matrix*", "u_refiner.term_register*"]
reason = "register names differ between synthesis and the RTL reader; proved equal by the flow's equivalence run"

# The phase loop fix (plan, section Phase steps) as an ECO on release 1.0's routed partition. The
# frozen table's start and the cells that the patch removes are written by the ECO stage.
[[rebuilt]]
committed = "signoff/tracker_eco.frozen.toml"
built = "build/eco/tracker/frozen.toml"

[[goal]]
figure = "bench_phase_step_recovery_cycles"
max = 384

[[goal]]
figure = "bench_phase_step_late_errors"
max = 0
