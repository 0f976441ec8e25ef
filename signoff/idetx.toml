# idetx sign-off configuration
include = ["signoff/idetx.limits.toml", "signoff/idetx-common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/idetx.v"
odb = "build/flow/final/idetx.odb"
gds = "build/flow/final/idetx.gds"

# Hand-off views that integration reads, committed under views/ by make views
[[rebuilt]]
committed = "views/idetx.lef"
built = "build/flow/handoff/idetx.lef"

[[rebuilt]]
committed = "views/idetx_func_SS.lib"
built = "build/flow/handoff/idetx_func_SS.lib"

[[rebuilt]]
committed = "views/idetx_func_TT.lib"
built = "build/flow/handoff/idetx_func_TT.lib"

[[rebuilt]]
committed = "views/idetx_func_FF.lib"
built = "build/flow/handoff/idetx_func_FF.lib"

[[rebuilt]]
committed = "views/idetx_shift_SS.lib"
built = "build/flow/handoff/idetx_shift_SS.lib"

[[rebuilt]]
committed = "views/idetx_shift_TT.lib"
built = "build/flow/handoff/idetx_shift_TT.lib"

[[rebuilt]]
committed = "views/idetx_shift_FF.lib"
built = "build/flow/handoff/idetx_shift_FF.lib"

# Release 2.0 power targets at SS on the sustained workload, against release
# 1.4's sign-off (73.74 mW, of which 1.686 mW leakage)
[[goal]]
figure = "power_mw"
max = 70.0

[[goal]]
figure = "leakage_power_mw"
max = 1.517
