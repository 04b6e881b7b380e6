// Scan shift control of the clock gates and macros
module gpdm_test_ctrl (
  input  logic test_scan_en,
  output logic cg_test,
  output logic macro_disable
);

  assign cg_test = test_scan_en;
  assign macro_disable = test_scan_en;

endmodule
