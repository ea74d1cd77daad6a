include = ["signoff/lichen_dseq.limits.toml", "signoff/lichen_dseq.bumps.toml", "signoff/lichen_dseq.common.toml", "signoff/lichen_dseq.eco.toml"]
design = "build/eco/design.json"

# release 1.2, the 900 MHz grade: the ECO layout of metal revision 2 against
# the specification's limits, with core_clk at 1,111 ps in func, mbist and tap
[vars]
core_period_ps = "1111"
