# Gyulor-PDM, 1.25 GHz speed grade: the specification's limits.
# The grade serves a 12-megapixel four-angle sensor at 180 frames per second in the same
# slot of the processor, so outline, pins, memories, port budgets and bars are those of
# the 1.1 GHz grade, and only the clocks and the macros' power follow the faster clock.
kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is a ceiling at twice that.
cells = 100000

[limits]
# Static drop of at most 3% per rail at 1.25 times the power-virus power.
# Static drop scales with current, so at the workload's own power the bar is 3 / 1.25 = 2.4%.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7; M8 and M9 carry power only.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The line buffer SRAMs have no characterized power: 1.5 mW each at full access at 1.1 GHz,
# scaled with the access rate to 1.25 GHz (1.5 x 909 / 800 = 1.705 mW, rounded up).
macro_mw.fakeram_256x128 = 1.71

# Core clock, 1.25 GHz, in the functional and memory BIST modes
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

# AXI4-Lite clock, the core clock divided by two and synchronous with it
[[timing.clock]]
name = "lite_clk"
modes = ["func", "mbist"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.027]

# Scan shift, 100 MHz
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Input stream: the sensor receiver is adjacent; its delay is physical and does not scale
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# Output stream: the frame DMA is across the die
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# AXI4-Lite, 820 ps each way
[[timing.port]]
name = ["s_axil_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.82]
output_ns = [0.0, 0.82]

# Test pins, 40% of their clock's period each way, in every mode
[[timing.port]]
name = ["test_*"]
input_pct = [0, 40]
output_pct = [0, 40]

# Functional ports during scan shift, as driven and strobed by the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput: two pixels per cycle, from the sustained workload's FIGURE line
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 2000

# Outline: the slot of the 1.1 GHz grade, an L whose bounding box is 149.58 x 448.74 um
# (67,122.5 um2) with the northwest quarter cut out. The grade must fill that slot exactly,
# so the bounding box is held from both sides.
[[goal]]
figure = "die_area_um2"
min = 67120
max = 67125
