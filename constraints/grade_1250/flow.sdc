# Functional constraints for placement, clock tree and routing, 1.25 GHz grade
set constraints [file dirname [info script]]
source [file join $constraints common.sdc]
source [file join $constraints clocks.sdc]

# test_mode and test_scan_en have no case analysis here, unlike in the sign-off
# modes, so that repair also sees the scan shift paths and fixes their hold.

# test_mbist_en has no case analysis either, so that repair also sees the
# memory BIST paths, which are timed in the mbist mode at the core clock.

# The layout reads this file again once the clock tree is built, with
# ::clock_tree_built at 1, so that the port budgets follow the built tree.
source [file join $constraints ports.sdc]

# Resets
# The reset pins are ordinary inputs with no external delay here. Their hold is
# then repaired on the paths that they take in scan shift, into the
# synchronizers and through the test bypass.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$lite_outside 0 [get_ports lite_rst_n]

# test_mode is static. The tester sets it before a test and holds it, and it is
# 0 in functional use, so no path that starts at the pin is timed. The reset
# bypass paths that it selects stay timed.
set_false_path -from [get_ports test_mode]

# Register port inputs in scan shift
# In scan shift one tester clock drives both trees, and the tester's strobe
# counts from the mean arrival over all flip-flops, which the core_clk tree
# dominates. The lite_clk flops arrive later than that at the fast corner,
# because their tree is padded to the core tree at the slow one. So every
# input that they capture (the register port, lite_rst_n through the test
# bypass and scan chain 15) also has its hold timed from the core_clk mean
# arrival, as in shift. The 20 ps of minimum delay take back the pin-to-pin
# skew that the core-to-lite hold uncertainty carries, since in shift both
# pins carry the same clock.
set lite_captured_inputs [get_ports {
  s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready lite_rst_n
  test_scan_in[15]
}]
set_input_delay {*}$core_outside -min 20 -add_delay $lite_captured_inputs

# Scan enable
# The pin switches only in scan shift, at 10 ns, and is held at 0 in the
# functional modes. Its setup paths get the shift budget (10 ns less the
# tester's 40%) rather than one core period, so that repair spends no buffers
# on them. Their hold stays timed.
set_max_delay 6000 -from [get_ports test_scan_en]
