include = ["signoff/cpr_top.limits.toml", "signoff/cpr_top.sources.toml", "signoff/cpr_top.common.toml",
           "signoff/cpr_top_eco.frozen.toml"]
design = "designs/cpr_top_eco.json"
patience = 3

# The fusion part of the phase loop fix (plan, section Phase steps) as an ECO on release 1.0's final
# top database, which takes the partition's ECO views. The frozen table's start and the cells that
# the patch removes are written by the ECO stage.
[vars]
layout = "build/eco/cpr_top"
partition = "build/eco/tracker"

[[rebuilt]]
committed = "signoff/cpr_top.sources.toml"
built = "build/cpr_top/power_sources.toml"

[[rebuilt]]
committed = "signoff/cpr_top_eco.frozen.toml"
built = "build/eco/cpr_top/frozen.toml"

[[goal]]
figure = "bench_phase_step_recovery_cycles"
max = 384

[[goal]]
figure = "bench_phase_step_late_errors"
max = 0
