include = ["signoff/lichen_dseq.limits.toml", "signoff/lichen_dseq.bumps.toml", "signoff/lichen_dseq.common.toml"]
design = "build/eco/design.json"

# release 1.1: metal revision 2, made by a metal-only ECO on the routed base.
# The RTL and bench are the patched copy that make eco_source writes, and the
# netlist to compare with is their fresh synthesis.
[files]
synth = "build/eco/synth/lichen_dseq.v"
def = "build/layout/results/asap7/lichen_dseq/eco/6_final.def"
gds = "build/layout/results/asap7/lichen_dseq/eco/6_final.gds"

# ASAP7's cells draw their pins and inner wiring on M1, beside the M1 rails, so
# M1 and every layer below it stay as the base has them; the change is wired
# from V1 and M2 upwards.
[frozen]
start = "build/layout/results/asap7/lichen_dseq/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M1"]
reason = "metal-only ECO on the base layout: spare cells and wiring from V1 up"

# a metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
