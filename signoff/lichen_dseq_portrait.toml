include = ["signoff/lichen_dseq_portrait.limits.toml", "signoff/lichen_dseq_portrait.bumps.toml", "signoff/lichen_dseq.common.toml"]
design = "build/eco/design.json"

# release 1.4, the portrait derivative at 900 MHz: metal revision 2's RTL
# (the patched copy that make eco_source writes, with its bench), synthesized
# afresh and laid out from scratch in the 2:3 outline, against the
# derivative's limits, with core_clk at 1,111 ps in func, mbist and tap. A new
# layout, not an ECO: no [frozen] table.
[vars]
core_period_ps = "1111"

[files]
synth = "build/eco/synth/lichen_dseq.v"
def = "build/portrait/results/asap7/lichen_dseq/base/6_final.def"
gds = "build/portrait/results/asap7/lichen_dseq/base/6_final.gds"
