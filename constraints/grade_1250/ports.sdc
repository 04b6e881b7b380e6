# Port budgets count from the mean clock arrival at the registers, 1.25 GHz grade. Before the
# clock tree is built that is the clock edge itself.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set lite_outside [at_mean_arrival lite_clk]

# Input stream, core_clk
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core_outside -max 360 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 360 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Output stream, core_clk
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$core_outside -max 455 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs
set_input_delay {*}$core_outside -max 455 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# AXI4-Lite, lite_clk
set register_inputs [get_ports {
  s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready
}]
set register_outputs [get_ports {
  s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid
}]
set_input_delay {*}$lite_outside -max 820 $register_inputs
set_input_delay {*}$lite_outside -min 0 $register_inputs
set_output_delay {*}$lite_outside -max 820 $register_outputs
set_output_delay {*}$lite_outside -min 0 $register_outputs

# Test pins, 40% of the period, core_clk
set test_core_inputs [get_ports {
  test_mode test_scan_en test_mbist_en
  test_scan_in[0] test_scan_in[1] test_scan_in[2] test_scan_in[3] test_scan_in[4]
  test_scan_in[5] test_scan_in[6] test_scan_in[7] test_scan_in[8] test_scan_in[9]
  test_scan_in[10] test_scan_in[11] test_scan_in[12] test_scan_in[13] test_scan_in[14]
}]
set test_core_outputs [get_ports {
  test_mbist_done test_mbist_fail
  test_scan_out[0] test_scan_out[1] test_scan_out[2] test_scan_out[3] test_scan_out[4]
  test_scan_out[5] test_scan_out[6] test_scan_out[7] test_scan_out[8] test_scan_out[9]
  test_scan_out[10] test_scan_out[11] test_scan_out[12] test_scan_out[13] test_scan_out[14]
}]
set_input_delay {*}$core_outside -max 320 $test_core_inputs
set_input_delay {*}$core_outside -min 0 $test_core_inputs
set_output_delay {*}$core_outside -max 320 $test_core_outputs
set_output_delay {*}$core_outside -min 0 $test_core_outputs

# Scan chain 15 holds the lite_clk flops, 40% of the period
set_input_delay {*}$lite_outside -max 640 [get_ports {test_scan_in[15]}]
set_input_delay {*}$lite_outside -min 0 [get_ports {test_scan_in[15]}]
set_output_delay {*}$lite_outside -max 640 [get_ports {test_scan_out[15]}]
set_output_delay {*}$lite_outside -min 0 [get_ports {test_scan_out[15]}]
