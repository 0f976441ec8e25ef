# idetx with STATUS.IDLE, a metal-only change on the spare cells
include = ["signoff/idetx.limits.toml", "signoff/idetx-common.toml"]
design = "eco/design.json"
patience = 4

# The netlist is that of the patched RTL; the layout is the base's with the
# spare cells connected.
[files]
synth = "build/eco/synth/idetx.v"
odb = "build/flow/idle/idetx.odb"
gds = "build/flow/idle/idetx.gds"

# Only connections change: spare inputs leave their ties, and the existing
# pins that the new logic drives move to spare outputs. M8, M9 and the vias
# down to them (V7, V8) carry the power grid alone, so no rerouted wire may
# touch them.
[frozen]
start = "build/flow/idle/base.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]

# The change's goals are the base's, from the included limits file.

# Hand-off views of the change, committed under views/idle by make views-idle
[[rebuilt]]
committed = "views/idle/idetx.lef"
built = "build/flow/handoff_idle/idetx.lef"

[[rebuilt]]
committed = "views/idle/idetx_func_SS.lib"
built = "build/flow/handoff_idle/idetx_func_SS.lib"

[[rebuilt]]
committed = "views/idle/idetx_func_TT.lib"
built = "build/flow/handoff_idle/idetx_func_TT.lib"

[[rebuilt]]
committed = "views/idle/idetx_func_FF.lib"
built = "build/flow/handoff_idle/idetx_func_FF.lib"

[[rebuilt]]
committed = "views/idle/idetx_shift_SS.lib"
built = "build/flow/handoff_idle/idetx_shift_SS.lib"

[[rebuilt]]
committed = "views/idle/idetx_shift_TT.lib"
built = "build/flow/handoff_idle/idetx_shift_TT.lib"

[[rebuilt]]
committed = "views/idle/idetx_shift_FF.lib"
built = "build/flow/handoff_idle/idetx_shift_FF.lib"
