include = ["signoff/lichen_dseq.limits.toml", "signoff/lichen_dseq.bumps.toml", "signoff/lichen_dseq.common.toml"]
name = "lichen_dseq_base"
design = "design.json"

# the base layout with its spare cells, metal revision 1, from the RTL in rtl/
[files]
synth = "build/synth/lichen_dseq.v"
def = "build/layout/results/asap7/lichen_dseq/base/6_final.def"
gds = "build/layout/results/asap7/lichen_dseq/base/6_final.gds"

