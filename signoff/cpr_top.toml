include = ["signoff/cpr_top.limits.toml", "signoff/cpr_top.sources.toml", "signoff/cpr_top.common.toml"]
design = "designs/cpr_top.json"
patience = 3

[vars]
layout = "build/cpr_top"
partition = "build/tracker"

[[rebuilt]]
committed = "signoff/cpr_top.sources.toml"
built = "build/cpr_top/power_sources.toml"

# Recovery from a lasting phase step (plan, section Phase steps).
[[goal]]
figure = "bench_phase_step_recovery_cycles"
max = 384

[[goal]]
figure = "bench_phase_step_late_errors"
max = 0

# Power of the subsystem on the workload at TT, the eight partitions included (plan, section Power).
[[goal]]
figure = "power_mw"
max = 190.0
