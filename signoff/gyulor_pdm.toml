include = ["signoff/gyulor_pdm.limits.toml", "signoff/gyulor_pdm.setup.toml"]

# The block as the flow builds it, before the hot-spot ECO
[files]
synth = "build/flow/results/synth.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"
