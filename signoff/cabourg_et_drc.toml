# ----------------------------------------------------------------------------
# cabourg_et_drc.toml   The kit's DRC with its extra rules, on the layout
# ----------------------------------------------------------------------------

# Run as: signoff run signoff/cabourg_et_drc.toml --only drc --out DIR
include  = "signoff/cabourg_et.common.toml"
name     = "cabourg_et"
design   = "design.json"

# The extra rules run flat on one thread and took over two hours on this die
patience = 8

[files]
synth = "build/synth/cabourg_et.v"
def   = "build/flow/results/ihp-sg13g2/cabourg_et/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/cabourg_et/base/6_final.gds"

[decks]
extra_rules = true
