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
reason = "the hot-spot straps are a metal-only change: supply straps and vias are added, and no signal wire moves"

# The ECO may cost no timing: every mode keeps at least the worst setup and hold slack of the
# frozen layout, as the block's own configuration measured it (run r10, ns)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.031265

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.009905

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 1.546303

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.009905

[[goal]]
figure = "setup_slack_mbist_SS_ns"
min = 0.031265

[[goal]]
figure = "hold_slack_mbist_FF_ns"
min = 0.009905
