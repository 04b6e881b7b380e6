include = ["signoff/gyulor_pdm.limits.toml", "signoff/gyulor_pdm.setup.toml"]
name = "gyulor_pdm-eco"

# The hand-off database: the block's final layout with the hot-spot straps of eco/, made by
# make handoff on a copy of that layout
[files]
synth = "build/flow/results/synth.v"
def = "build/eco/results/final.def"
gds = "build/eco/results/final.gds"

[frozen]
start = "build/flow/results/final.def"
keep = ["logic", "placement", "pins", "outline"]
reason = "the hot-spot straps are a metal-only change: supply straps and vias are added and the signal nets that they displace are routed again"
