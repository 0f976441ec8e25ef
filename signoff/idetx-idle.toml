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

# Targets of the change, as for the base
[[goal]]
figure = "bench_output_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_mac_latency_cycles"
max = 11

[[goal]]
figure = "bench_passthrough_latency_cycles"
min = 2
max = 2

[[goal]]
figure = "die_area_um2"
max = 44430
