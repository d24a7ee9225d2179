// A block whose routed nets have resistance (tests/test_handoff_views.py, rc_block): an input
// on a long net into three registers (as the top's grid_dr_ready), a register driving the
// output through a long wire, the clock through one buffer.
module rcb (clk, d, q);
  input clk;
  input d;
  output q;
  wire c1;
  wire n0;
  wire n1;
  wire n2;
  BUFx2_ASAP7_75t_L u_c1 (.A(clk), .Y(c1));
  DFFHQNx1_ASAP7_75t_L u_r0 (.CLK(c1), .D(d), .QN(n0));
  DFFHQNx1_ASAP7_75t_L u_r1 (.CLK(c1), .D(d), .QN(n1));
  DFFHQNx1_ASAP7_75t_L u_r2 (.CLK(c1), .D(d), .QN(n2));
  DFFHQNx1_ASAP7_75t_L u_r3 (.CLK(c1), .D(n0), .QN(q));
endmodule
