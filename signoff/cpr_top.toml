include = ["signoff/cpr_top.limits.toml", "signoff/cpr_top.sources.toml", "signoff/cpr_top.common.toml"]
design = "designs/cpr_top.json"
patience = 3

[vars]
layout = "build/cpr_top"
partition = "build/tracker"

[[rebuilt]]
committed = "signoff/cpr_top.sources.toml"
built = "build/cpr_top/power_sources.toml"
