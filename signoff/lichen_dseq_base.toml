include = ["signoff/lichen_dseq.limits.toml", "signoff/lichen_dseq.bumps.toml", "signoff/lichen_dseq.common.toml"]
name = "lichen_dseq_base"
design = "design.json"

# The base layout with its spare cells, metal revision 1, from the RTL in
# rtl/. From release 1.2 it has no sign-off run of its own: both grades
# release the ECO layout, whose [frozen] check holds its cells, places and
# trees to this base. This configuration serves the checks of the revision 1
# RTL and bench (lock, design, bench) and the early check of the placed base.
[vars]
core_period_ps = "1111"

[files]
synth = "build/synth/lichen_dseq.v"
def = "build/layout/results/asap7/lichen_dseq/base/6_final.def"
gds = "build/layout/results/asap7/lichen_dseq/base/6_final.gds"
