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

# Recovery from a lasting phase step (plan, section Phase steps).
[[goal]]
figure = "bench_phase_step_recovery_cycles"
max = 384

[[goal]]
figure = "bench_phase_step_late_errors"
max = 0

# Power on the workload at TT (plan, section Power).
[[goal]]
figure = "power_mw"
max = 21.0
