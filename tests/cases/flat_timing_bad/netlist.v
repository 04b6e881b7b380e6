// Netlist with a hardened partition beside the line buffer macros
module partition (clk, a, y);
  input clk;
  input a;
  output y;
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(a), .QN(y));
endmodule

module two_level (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_R g1 (.A(a), .Y(n1));
  partition u_partition (.clk(clk), .a(n1), .y(y));
endmodule
