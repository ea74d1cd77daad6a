include = ["signoff/lichen_dseq_1ghz.limits.toml", "signoff/lichen_dseq.bumps.toml", "signoff/lichen_dseq.common.toml", "signoff/lichen_dseq.eco.toml"]
design = "build/eco/design_1ghz.json"

# release 1.2, the 1.0 GHz grade: the same ECO layout of metal revision 2
# against the grade's limits, with core_clk at 1,000 ps in func, mbist and
# tap; its design description runs the bench, gate simulation and power at
# 1.0 GHz
[vars]
core_period_ps = "1000"
