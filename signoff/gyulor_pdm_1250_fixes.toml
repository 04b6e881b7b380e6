include = ["signoff/gyulor_pdm_1250.limits.toml"]
name = "gyulor_pdm_1250-fixes"

# Release 2.3 of the 1.25 GHz grade: the fix ECO of eco/ on the grade's release 2.1 database.
# Equivalence compares the ECO netlist with the patched RTL's synthesis, and the RTL check and the
# testbench run on the patched copy that make fixes-sources writes.
design = "design_1250_fixes.json"
patience = 3

# lite_clk is core_clk divided by two outside the block, edges aligned at the pins
related_clocks = [["core_clk", "lite_clk"]]

[files]
synth = "build/grade_1250/fixes/synth/synth.v"
def = "build/grade_1250/fixes/results/final.def"
gds = "build/grade_1250/fixes/results/final.gds"

[frozen]
start = "build/grade_1250/frames/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The dead cells of the logic that the ECO's new input cones replace are removed, and a flop of a
# register that the patch drops holds a new register under that register's name
except = [
# Begin of the list that eco/frozen_except.py writes
  "_5963_",
  "rebuffer244",
  "rebuffer254",
  "rebuffer404",
  "rebuffer405",
  "rebuffer406",
  "rebuffer4834",
  "rebuffer5876",
  "rebuffer8490",
  "rebuffer8504",
  "u_line_buffer._04564_",
  "u_line_buffer._04566_",
  "u_line_buffer._04567_",
  "u_line_buffer._04568_",
  "u_line_buffer._04569_",
  "u_line_buffer._04570_",
  "u_line_buffer._04571_",
  "u_line_buffer._04572_",
  "u_line_buffer._04574_",
  "u_line_buffer._04575_",
  "u_line_buffer._04576_",
  "u_line_buffer._04577_",
  "u_line_buffer._04582_",
  "u_line_buffer._04583_",
  "u_line_buffer._04586_",
  "u_line_buffer._06669_",
  "u_line_buffer._06670_",
  "u_line_buffer._06683_",
  "u_line_buffer._06694_",
  "u_line_buffer._06703_",
  "u_line_buffer._07148_",
  "u_line_buffer._07149_",
  "u_line_buffer._07150_",
  "u_line_buffer._07151_",
  "u_line_buffer._07153_",
  "u_line_buffer._07154_",
  "u_line_buffer._07155_",
  "u_line_buffer._07156_",
  "u_line_buffer._07157_",
  "u_line_buffer._07159_",
  "u_line_buffer._07160_",
  "u_line_buffer._07161_",
  "u_line_buffer._07162_",
  "u_line_buffer._07163_",
  "u_line_buffer._07164_",
  "u_line_buffer._07165_",
  "u_line_buffer._07166_",
  "u_line_buffer._07167_",
  "u_line_buffer._07168_",
  "u_line_buffer._07169_",
  "u_line_buffer._07170_",
  "u_line_buffer._07171_",
  "u_line_buffer._07172_",
  "u_line_buffer._07173_",
  "u_line_buffer._07174_",
  "u_line_buffer._07175_",
  "u_line_buffer._07176_",
  "u_line_buffer._07178_",
  "u_line_buffer._07180_",
  "u_line_buffer._07181_",
  "u_line_buffer._07182_",
  "u_line_buffer._07183_",
  "u_line_buffer._07184_",
  "u_line_buffer._07185_",
  "u_line_buffer._07186_",
  "u_line_buffer._07187_",
  "u_line_buffer._07188_",
  "u_line_buffer._07189_",
  "u_line_buffer._07190_",
  "u_line_buffer._07191_",
  "u_line_buffer._07192_",
  "u_line_buffer._07193_",
  "u_line_buffer._07194_",
  "u_line_buffer._07196_",
  "u_line_buffer._07197_",
  "u_line_buffer._07198_",
  "u_line_buffer._07199_",
  "u_line_buffer._07200_",
  "u_line_buffer._07348_",
  "u_line_buffer._07349_",
  "u_line_buffer._07355_",
  "u_line_buffer._07356_",
  "u_line_buffer._07370_",
  "u_line_buffer._07389_",
  "u_regfile._0546_",
  "u_regfile._0547_",
  "u_regfile._0548_",
  "u_regfile._0549_",
  "u_regfile._0550_",
  "u_regfile._0551_",
  "u_regfile._0552_",
  "u_regfile._0790_",
  "u_regfile.u_frame_register._055_",
  "u_line_buffer.arm_seen_q$_SDFF_PP0_",
  "u_line_buffer.inject_armed_q$_SDFF_PP0_",
  "u_line_buffer.inject_done_q$_SDFF_PP0_",
# End of the list
]
reason = "the ECO removes the cells of the logic that its new input cones replace, which nothing else reads, and a flop that it reuses for a new register takes that register's name; every other start cell keeps its place"

# Own goals of the ECO: worst setup in every mode within 2 ps of the grade's release 2.1 ECO
# configuration (run r29), worst hold at least +9 ps in every mode (ns)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.015019

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 1.538500

[[goal]]
figure = "setup_slack_mbist_SS_ns"
min = 0.015019

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.009

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.009

[[goal]]
figure = "hold_slack_mbist_FF_ns"
min = 0.009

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
sdc = ["build/fixes/source/constraints/grade_1250/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/fixes/source/constraints/grade_1250/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/fixes/source/constraints/grade_1250/mbist.sdc"]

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
