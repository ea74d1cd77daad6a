# release 1.2: metal revision 2, made by a metal-only ECO on the routed base,
# shared by both speed grades. The RTL and bench are the patched copy that
# make eco_source writes, and the netlist to compare with is their fresh
# synthesis.
[files]
synth = "build/eco/synth/lichen_dseq.v"
def = "build/layout/results/asap7/lichen_dseq/eco/6_final.def"
gds = "build/layout/results/asap7/lichen_dseq/eco/6_final.gds"

# ASAP7's cells have their pins on M1, so every new connection lands a V1 via
# on a pin, and the change is wired on V1 to M5. The cells and everything they
# draw, and M6 to M9 with their vias, stay as the base has them.
[frozen]
start = "build/layout/results/asap7/lichen_dseq/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9"]
reason = "metal-only ECO on the base layout: spare cells, and wiring on V1 to M5 of the touched nets alone"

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
