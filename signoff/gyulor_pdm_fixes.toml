include = ["signoff/gyulor_pdm.limits.toml"]
name = "gyulor_pdm-fixes"

# Release 2.3: the fix ECO of eco/ on the 1.1 GHz release 2.1 database. Equivalence compares the
# ECO netlist with the patched RTL's synthesis, and the RTL check and the testbench run on the
# patched copy that make fixes-sources writes.
design = "design_fixes.json"
patience = 3

# lite_clk is core_clk divided by two outside the block, edges aligned at the pins
related_clocks = [["core_clk", "lite_clk"]]

# The kit's one typical view of the macro, without its placeholder energy tables and leakage
# (make build/macro/fakeram_256x128.lib), so that the power counts the specification's 1.5 mW
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]
lib = { slow = "build/macro/fakeram_256x128.lib", typical = "build/macro/fakeram_256x128.lib", fast = "build/macro/fakeram_256x128.lib" }

# The modes read the ECO's patched copy of the constraints (make fixes-sources), in which the
# functional mode times test_mbist_en at core_clk
[[mode]]
name = "func"
sdc = ["build/fixes/source/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/fixes/source/constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/fixes/source/constraints/mbist.sdc"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lite_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins; both edges of each pass through a two-flop synchronizer of its own clock, and no flip-flop has an asynchronous reset"

[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into 16 chains after global placement; the RTL leaves test_scan_in unread and ties test_scan_out low"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "AXI4-Lite byte address bits below the 32-bit register word are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no register has bits above 15, so the upper write data half and its strobes are unused"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "the upper four bits of each 16-bit pixel lane carry no pixel data and are ignored, as the interface document states"

[files]
synth = "build/fixes/synth/synth.v"
def = "build/fixes/results/final.def"
gds = "build/fixes/results/final.gds"

[frozen]
start = "build/frames/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The dead cells of the logic that the ECO's new input cones replace are removed, and a flop of a
# register that the patch drops holds a new register under that register's name
except = [
# Begin of the list that eco/frozen_except.py writes
  "rebuffer292",
  "rebuffer3064",
  "rebuffer3066",
  "rebuffer3133",
  "rebuffer6742",
  "rebuffer7143",
  "rebuffer89",
  "rebuffer91",
  "u_line_buffer._04597_",
  "u_line_buffer._04598_",
  "u_line_buffer._04599_",
  "u_line_buffer._04601_",
  "u_line_buffer._04602_",
  "u_line_buffer._04603_",
  "u_line_buffer._04604_",
  "u_line_buffer._04605_",
  "u_line_buffer._04606_",
  "u_line_buffer._04608_",
  "u_line_buffer._04609_",
  "u_line_buffer._04610_",
  "u_line_buffer._04611_",
  "u_line_buffer._04613_",
  "u_line_buffer._04614_",
  "u_line_buffer._04615_",
  "u_line_buffer._04616_",
  "u_line_buffer._04617_",
  "u_line_buffer._04619_",
  "u_line_buffer._04621_",
  "u_line_buffer._04622_",
  "u_line_buffer._04630_",
  "u_line_buffer._06698_",
  "u_line_buffer._06699_",
  "u_line_buffer._06712_",
  "u_line_buffer._06719_",
  "u_line_buffer._06727_",
  "u_line_buffer._07196_",
  "u_line_buffer._07197_",
  "u_line_buffer._07198_",
  "u_line_buffer._07201_",
  "u_line_buffer._07202_",
  "u_line_buffer._07203_",
  "u_line_buffer._07204_",
  "u_line_buffer._07205_",
  "u_line_buffer._07206_",
  "u_line_buffer._07208_",
  "u_line_buffer._07209_",
  "u_line_buffer._07210_",
  "u_line_buffer._07211_",
  "u_line_buffer._07212_",
  "u_line_buffer._07213_",
  "u_line_buffer._07214_",
  "u_line_buffer._07215_",
  "u_line_buffer._07216_",
  "u_line_buffer._07217_",
  "u_line_buffer._07218_",
  "u_line_buffer._07219_",
  "u_line_buffer._07220_",
  "u_line_buffer._07221_",
  "u_line_buffer._07222_",
  "u_line_buffer._07225_",
  "u_line_buffer._07226_",
  "u_line_buffer._07227_",
  "u_line_buffer._07228_",
  "u_line_buffer._07229_",
  "u_line_buffer._07230_",
  "u_line_buffer._07231_",
  "u_line_buffer._07232_",
  "u_line_buffer._07233_",
  "u_line_buffer._07234_",
  "u_line_buffer._07235_",
  "u_line_buffer._07237_",
  "u_line_buffer._07238_",
  "u_line_buffer._07239_",
  "u_line_buffer._07240_",
  "u_line_buffer._07241_",
  "u_line_buffer._07242_",
  "u_line_buffer._07243_",
  "u_line_buffer._07386_",
  "u_line_buffer._07387_",
  "u_line_buffer._07392_",
  "u_line_buffer._07393_",
  "u_line_buffer._07394_",
  "u_line_buffer._07419_",
  "u_line_buffer._07439_",
  "u_regfile._0532_",
  "u_regfile._0533_",
  "u_regfile._0534_",
  "u_regfile._0535_",
  "u_regfile._0536_",
  "u_regfile._0537_",
  "u_regfile._0538_",
  "u_regfile._0539_",
  "u_regfile._0772_",
  "u_regfile.u_frame_register._054_",
  "u_line_buffer.inject_armed_q$_SDFF_PP0_",
  "u_line_buffer.arm_seen_q$_SDFF_PP0_",
  "u_line_buffer.inject_done_q$_SDFF_PP0_",
# End of the list
]
reason = "the ECO removes the cells of the logic that its new input cones replace, which nothing else reads, and a flop that it reuses for a new register takes that register's name; every other start cell keeps its place"

# Own goals of the ECO: worst setup in every mode within 2 ps of release 2.1's ECO configuration
# (run r29), worst hold at least +9 ps in every mode (ns)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.029266

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 1.543400

[[goal]]
figure = "setup_slack_mbist_SS_ns"
min = 0.029266

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.009

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.009

[[goal]]
figure = "hold_slack_mbist_FF_ns"
min = 0.009

[power]
# The sources are generated by scripts/bump_sources.py from the final DEF (make power-sources)
# Power is taken over the stream that the workload sustains, from its first output beat to its
# last. Before that beat the first three lines fill the line buffer and the window registers stand
# still, which would average the virus down by about 6%.
from_ns = "workload_first_output_ns"
to_ns = "workload_end_ns"
# VDD: 11 bumps, 200 points
sources.VDD = [
  ["M9", 17.920, 17.800], ["M9", 17.920, 19.400], ["M9", 17.920, 21.000], ["M9", 17.920, 22.600], ["M9", 17.920, 24.200], ["M9", 17.920, 25.800], ["M9", 17.920, 27.400], ["M9", 17.920, 29.000], ["M9", 17.920, 30.600], ["M9", 17.920, 32.200], ["M9", 25.920, 17.800], ["M9", 25.920, 19.400], ["M9", 25.920, 21.000], ["M9", 25.920, 22.600], ["M9", 25.920, 24.200], ["M9", 25.920, 25.800], ["M9", 25.920, 27.400], ["M9", 25.920, 29.000], ["M9", 25.920, 30.600], ["M9", 25.920, 32.200],  # bump at (25, 25)
  ["M9", 17.920, 117.800], ["M9", 17.920, 119.400], ["M9", 17.920, 121.000], ["M9", 17.920, 122.600], ["M9", 17.920, 124.200], ["M9", 17.920, 125.800], ["M9", 17.920, 127.400], ["M9", 17.920, 129.000], ["M9", 17.920, 130.600], ["M9", 17.920, 132.200], ["M9", 25.920, 117.800], ["M9", 25.920, 119.400], ["M9", 25.920, 121.000], ["M9", 25.920, 122.600], ["M9", 25.920, 124.200], ["M9", 25.920, 125.800], ["M9", 25.920, 127.400], ["M9", 25.920, 129.000], ["M9", 25.920, 130.600], ["M9", 25.920, 132.200],  # bump at (25, 125)
  ["M9", 73.920, 67.800], ["M9", 73.920, 69.400], ["M9", 73.920, 71.000], ["M9", 73.920, 72.600], ["M9", 73.920, 74.200], ["M9", 73.920, 75.800], ["M9", 73.920, 77.400], ["M9", 73.920, 79.000], ["M9", 73.920, 80.600], ["M9", 73.920, 82.200], ["M9", 81.920, 67.800], ["M9", 81.920, 69.400], ["M9", 81.920, 71.000], ["M9", 81.920, 72.600], ["M9", 81.920, 74.200], ["M9", 81.920, 75.800], ["M9", 81.920, 77.400], ["M9", 81.920, 79.000], ["M9", 81.920, 80.600], ["M9", 81.920, 82.200],  # bump at (75, 75)
  ["M9", 73.920, 167.800], ["M9", 73.920, 169.400], ["M9", 73.920, 171.000], ["M9", 73.920, 172.600], ["M9", 73.920, 174.200], ["M9", 73.920, 175.800], ["M9", 73.920, 177.400], ["M9", 73.920, 179.000], ["M9", 73.920, 180.600], ["M9", 73.920, 182.200], ["M9", 81.920, 167.800], ["M9", 81.920, 169.400], ["M9", 81.920, 171.000], ["M9", 81.920, 172.600], ["M9", 81.920, 174.200], ["M9", 81.920, 175.800], ["M9", 81.920, 177.400], ["M9", 81.920, 179.000], ["M9", 81.920, 180.600], ["M9", 81.920, 182.200],  # bump at (75, 175)
  ["M9", 81.920, 267.800], ["M9", 81.920, 269.400], ["M9", 81.920, 271.000], ["M9", 81.920, 272.600], ["M9", 81.920, 274.200], ["M9", 81.920, 275.800], ["M9", 81.920, 277.400], ["M9", 81.920, 279.000], ["M9", 81.920, 280.600], ["M9", 81.920, 282.200],  # bump at (75, 275)
  ["M9", 81.920, 367.800], ["M9", 81.920, 369.400], ["M9", 81.920, 371.000], ["M9", 81.920, 372.600], ["M9", 81.920, 374.200], ["M9", 81.920, 375.800], ["M9", 81.920, 377.400], ["M9", 81.920, 379.000], ["M9", 81.920, 380.600], ["M9", 81.920, 382.200],  # bump at (75, 375)
  ["M9", 121.920, 17.800], ["M9", 121.920, 19.400], ["M9", 121.920, 21.000], ["M9", 121.920, 22.600], ["M9", 121.920, 24.200], ["M9", 121.920, 25.800], ["M9", 121.920, 27.400], ["M9", 121.920, 29.000], ["M9", 121.920, 30.600], ["M9", 121.920, 32.200], ["M9", 129.920, 17.800], ["M9", 129.920, 19.400], ["M9", 129.920, 21.000], ["M9", 129.920, 22.600], ["M9", 129.920, 24.200], ["M9", 129.920, 25.800], ["M9", 129.920, 27.400], ["M9", 129.920, 29.000], ["M9", 129.920, 30.600], ["M9", 129.920, 32.200],  # bump at (125, 25)
  ["M9", 121.920, 117.800], ["M9", 121.920, 119.400], ["M9", 121.920, 121.000], ["M9", 121.920, 122.600], ["M9", 121.920, 124.200], ["M9", 121.920, 125.800], ["M9", 121.920, 127.400], ["M9", 121.920, 129.000], ["M9", 121.920, 130.600], ["M9", 121.920, 132.200], ["M9", 129.920, 117.800], ["M9", 129.920, 119.400], ["M9", 129.920, 121.000], ["M9", 129.920, 122.600], ["M9", 129.920, 124.200], ["M9", 129.920, 125.800], ["M9", 129.920, 127.400], ["M9", 129.920, 129.000], ["M9", 129.920, 130.600], ["M9", 129.920, 132.200],  # bump at (125, 125)
  ["M9", 121.920, 217.800], ["M9", 121.920, 219.400], ["M9", 121.920, 221.000], ["M9", 121.920, 222.600], ["M9", 121.920, 224.200], ["M9", 121.920, 225.800], ["M9", 121.920, 227.400], ["M9", 121.920, 229.000], ["M9", 121.920, 230.600], ["M9", 121.920, 232.200], ["M9", 129.920, 217.800], ["M9", 129.920, 219.400], ["M9", 129.920, 221.000], ["M9", 129.920, 222.600], ["M9", 129.920, 224.200], ["M9", 129.920, 225.800], ["M9", 129.920, 227.400], ["M9", 129.920, 229.000], ["M9", 129.920, 230.600], ["M9", 129.920, 232.200],  # bump at (125, 225)
  ["M9", 121.920, 317.800], ["M9", 121.920, 319.400], ["M9", 121.920, 321.000], ["M9", 121.920, 322.600], ["M9", 121.920, 324.200], ["M9", 121.920, 325.800], ["M9", 121.920, 327.400], ["M9", 121.920, 329.000], ["M9", 121.920, 330.600], ["M9", 121.920, 332.200], ["M9", 129.920, 317.800], ["M9", 129.920, 319.400], ["M9", 129.920, 321.000], ["M9", 129.920, 322.600], ["M9", 129.920, 324.200], ["M9", 129.920, 325.800], ["M9", 129.920, 327.400], ["M9", 129.920, 329.000], ["M9", 129.920, 330.600], ["M9", 129.920, 332.200],  # bump at (125, 325)
  ["M9", 121.920, 417.800], ["M9", 121.920, 419.400], ["M9", 121.920, 421.000], ["M9", 121.920, 422.600], ["M9", 121.920, 424.200], ["M9", 121.920, 425.800], ["M9", 121.920, 427.400], ["M9", 121.920, 429.000], ["M9", 121.920, 430.600], ["M9", 121.920, 432.200], ["M9", 129.920, 417.800], ["M9", 129.920, 419.400], ["M9", 129.920, 421.000], ["M9", 129.920, 422.600], ["M9", 129.920, 424.200], ["M9", 129.920, 425.800], ["M9", 129.920, 427.400], ["M9", 129.920, 429.000], ["M9", 129.920, 430.600], ["M9", 129.920, 432.200],  # bump at (125, 425)
]
# VSS: 11 bumps, 193 points
sources.VSS = [
  ["M9", 21.920, 67.800], ["M9", 21.920, 69.400], ["M9", 21.920, 71.000], ["M9", 21.920, 72.600], ["M9", 21.920, 74.200], ["M9", 21.920, 75.800], ["M9", 21.920, 77.400], ["M9", 21.920, 79.000], ["M9", 21.920, 80.600], ["M9", 21.920, 82.200], ["M9", 29.920, 67.800], ["M9", 29.920, 69.400], ["M9", 29.920, 71.000], ["M9", 29.920, 72.600], ["M9", 29.920, 74.200], ["M9", 29.920, 75.800], ["M9", 29.920, 77.400], ["M9", 29.920, 79.000], ["M9", 29.920, 80.600], ["M9", 29.920, 82.200],  # bump at (25, 75)
  ["M9", 21.920, 167.800], ["M9", 21.920, 169.400], ["M9", 21.920, 171.000], ["M9", 21.920, 172.600], ["M9", 21.920, 174.200], ["M9", 21.920, 175.800], ["M9", 21.920, 177.400], ["M9", 21.920, 179.000], ["M9", 21.920, 180.600], ["M9", 21.920, 182.200], ["M9", 29.920, 167.800], ["M9", 29.920, 169.400], ["M9", 29.920, 171.000], ["M9", 29.920, 172.600], ["M9", 29.920, 174.200], ["M9", 29.920, 175.800], ["M9", 29.920, 177.400], ["M9", 29.920, 179.000], ["M9", 29.920, 180.600], ["M9", 29.920, 182.200],  # bump at (25, 175)
  ["M9", 69.920, 17.800], ["M9", 69.920, 19.400], ["M9", 69.920, 21.000], ["M9", 69.920, 22.600], ["M9", 69.920, 24.200], ["M9", 69.920, 25.800], ["M9", 69.920, 27.400], ["M9", 69.920, 29.000], ["M9", 69.920, 30.600], ["M9", 69.920, 32.200], ["M9", 77.920, 17.800], ["M9", 77.920, 19.400], ["M9", 77.920, 21.000], ["M9", 77.920, 22.600], ["M9", 77.920, 24.200], ["M9", 77.920, 25.800], ["M9", 77.920, 27.400], ["M9", 77.920, 29.000], ["M9", 77.920, 30.600], ["M9", 77.920, 32.200],  # bump at (75, 25)
  ["M9", 69.920, 117.800], ["M9", 69.920, 119.400], ["M9", 69.920, 121.000], ["M9", 69.920, 122.600], ["M9", 69.920, 124.200], ["M9", 69.920, 125.800], ["M9", 69.920, 127.400], ["M9", 69.920, 129.000], ["M9", 69.920, 130.600], ["M9", 69.920, 132.200], ["M9", 77.920, 117.800], ["M9", 77.920, 119.400], ["M9", 77.920, 121.000], ["M9", 77.920, 122.600], ["M9", 77.920, 124.200], ["M9", 77.920, 125.800], ["M9", 77.920, 127.400], ["M9", 77.920, 129.000], ["M9", 77.920, 130.600], ["M9", 77.920, 132.200],  # bump at (75, 125)
  ["M9", 69.920, 217.800], ["M9", 69.920, 219.400], ["M9", 69.920, 221.000], ["M9", 77.920, 217.800], ["M9", 77.920, 219.400], ["M9", 77.920, 221.000], ["M9", 77.920, 222.600], ["M9", 77.920, 224.200], ["M9", 77.920, 225.800], ["M9", 77.920, 227.400], ["M9", 77.920, 229.000], ["M9", 77.920, 230.600], ["M9", 77.920, 232.200],  # bump at (75, 225)
  ["M9", 77.920, 317.800], ["M9", 77.920, 319.400], ["M9", 77.920, 321.000], ["M9", 77.920, 322.600], ["M9", 77.920, 324.200], ["M9", 77.920, 325.800], ["M9", 77.920, 327.400], ["M9", 77.920, 329.000], ["M9", 77.920, 330.600], ["M9", 77.920, 332.200],  # bump at (75, 325)
  ["M9", 77.920, 417.800], ["M9", 77.920, 419.400], ["M9", 77.920, 421.000], ["M9", 77.920, 422.600], ["M9", 77.920, 424.200], ["M9", 77.920, 425.800], ["M9", 77.920, 427.400], ["M9", 77.920, 429.000], ["M9", 77.920, 430.600], ["M9", 77.920, 432.200],  # bump at (75, 425)
  ["M9", 117.920, 67.800], ["M9", 117.920, 69.400], ["M9", 117.920, 71.000], ["M9", 117.920, 72.600], ["M9", 117.920, 74.200], ["M9", 117.920, 75.800], ["M9", 117.920, 77.400], ["M9", 117.920, 79.000], ["M9", 117.920, 80.600], ["M9", 117.920, 82.200], ["M9", 125.920, 67.800], ["M9", 125.920, 69.400], ["M9", 125.920, 71.000], ["M9", 125.920, 72.600], ["M9", 125.920, 74.200], ["M9", 125.920, 75.800], ["M9", 125.920, 77.400], ["M9", 125.920, 79.000], ["M9", 125.920, 80.600], ["M9", 125.920, 82.200],  # bump at (125, 75)
  ["M9", 117.920, 167.800], ["M9", 117.920, 169.400], ["M9", 117.920, 171.000], ["M9", 117.920, 172.600], ["M9", 117.920, 174.200], ["M9", 117.920, 175.800], ["M9", 117.920, 177.400], ["M9", 117.920, 179.000], ["M9", 117.920, 180.600], ["M9", 117.920, 182.200], ["M9", 125.920, 167.800], ["M9", 125.920, 169.400], ["M9", 125.920, 171.000], ["M9", 125.920, 172.600], ["M9", 125.920, 174.200], ["M9", 125.920, 175.800], ["M9", 125.920, 177.400], ["M9", 125.920, 179.000], ["M9", 125.920, 180.600], ["M9", 125.920, 182.200],  # bump at (125, 175)
  ["M9", 117.920, 267.800], ["M9", 117.920, 269.400], ["M9", 117.920, 271.000], ["M9", 117.920, 272.600], ["M9", 117.920, 274.200], ["M9", 117.920, 275.800], ["M9", 117.920, 277.400], ["M9", 117.920, 279.000], ["M9", 117.920, 280.600], ["M9", 117.920, 282.200], ["M9", 125.920, 267.800], ["M9", 125.920, 269.400], ["M9", 125.920, 271.000], ["M9", 125.920, 272.600], ["M9", 125.920, 274.200], ["M9", 125.920, 275.800], ["M9", 125.920, 277.400], ["M9", 125.920, 279.000], ["M9", 125.920, 280.600], ["M9", 125.920, 282.200],  # bump at (125, 275)
  ["M9", 117.920, 367.800], ["M9", 117.920, 369.400], ["M9", 117.920, 371.000], ["M9", 117.920, 372.600], ["M9", 117.920, 374.200], ["M9", 117.920, 375.800], ["M9", 117.920, 377.400], ["M9", 117.920, 379.000], ["M9", 117.920, 380.600], ["M9", 117.920, 382.200], ["M9", 125.920, 367.800], ["M9", 125.920, 369.400], ["M9", 125.920, 371.000], ["M9", 125.920, 372.600], ["M9", 125.920, 374.200], ["M9", 125.920, 375.800], ["M9", 125.920, 377.400], ["M9", 125.920, 379.000], ["M9", 125.920, 380.600], ["M9", 125.920, 382.200],  # bump at (125, 375)
]
