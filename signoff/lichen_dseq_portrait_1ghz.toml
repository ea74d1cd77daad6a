include = ["signoff/lichen_dseq_portrait_1ghz.limits.toml", "signoff/lichen_dseq_portrait.bumps.toml", "signoff/lichen_dseq.common.toml"]
design = "build/eco/design_1ghz.json"

# release 1.4, the portrait derivative at the 1.0 GHz grade: the same layout
# against the grade's limits, with core_clk at 1,000 ps in func, mbist and
# tap; its design description runs the bench, gate simulation and power at
# 1.0 GHz. A new layout, not an ECO: no [frozen] table.
[vars]
core_period_ps = "1000"

[files]
synth = "build/eco/synth/lichen_dseq.v"
def = "build/portrait/results/asap7/lichen_dseq/base/6_final.def"
gds = "build/portrait/results/asap7/lichen_dseq/base/6_final.gds"
