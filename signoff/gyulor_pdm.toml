include = "signoff/gyulor_pdm.limits.toml"
design = "design.json"
patience = 3

# lite_clk is core_clk divided by two outside the block, edges aligned at the pins
related_clocks = [["core_clk", "lite_clk"]]

[files]
synth = "build/flow/results/synth.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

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
names = ["s_axil_wdata[31:16]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no register has bits above 15, so the upper write data half and its strobes are unused"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[15:12]", "s_axis_tdata[31:28]"]
reason = "the upper four bits of each 16-bit pixel lane carry no pixel data and are ignored, as the interface document states"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the responses are OKAY (0) or SLVERR (2) only, so bit 0 is always 0"

[[allow]]
what = "constant_output"
names = ["s_axil_rdata[31]", "s_axil_rdata[29:28]"]
reason = "no register defines these read data bits"
