# Scan shift
set constraints [file dirname [info script]]
source [file join $constraints common.sdc]

# Scan clock
# The tester drives one 100 MHz clock into both clock pins, so scan_clk is
# created on both ports and the two trees are timed as one clock.
create_clock -name scan_clk -period 10000 [get_ports {core_clk lite_clk}]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test mode bypasses the reset synchronizers, so the reset pins drive the
# synchronous resets directly.
set_case_analysis 1 [get_ports test_mode]
# Scan flops shift from their scan inputs, the clock gates are held open by
# their test enable and the macros are disabled.
set_case_analysis 1 [get_ports test_scan_en]

# Every port as the tester drives and strobes it, 40% of the scan period. The
# reset pins are ordinary inputs here, since test mode bypasses the synchronizers.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$tester -min 0 [all_inputs -no_clocks]
set_output_delay {*}$tester -max 4000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
