// A small block for the early and late views' test (tests/test_handoff_views.py): two
// input paths of different length into two registers on clock branches of different
// latency, one register to the output, and an input timed as a path delay that ignores the
// clock latency (as the top's resets are).
module blk (clk, d, r, q);
  input clk;
  input d;
  input r;
  output q;
  wire d1;
  wire d2;
  wire d3;
  wire c1;
  wire c2;
  wire c3;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire r1;
  BUFx2_ASAP7_75t_L u_d1 (.A(d), .Y(d1));
  BUFx2_ASAP7_75t_L u_d2 (.A(d1), .Y(d2));
  BUFx2_ASAP7_75t_L u_d3 (.A(d2), .Y(d3));
  BUFx2_ASAP7_75t_L u_c1 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_L u_c2 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_L u_c3 (.A(c2), .Y(c3));
  DFFHQNx1_ASAP7_75t_L u_r0 (.CLK(c1), .D(d1), .QN(q0));
  DFFHQNx1_ASAP7_75t_L u_r1 (.CLK(c3), .D(d3), .QN(q1));
  BUFx2_ASAP7_75t_L u_rb (.A(r), .Y(r1));
  DFFHQNx1_ASAP7_75t_L u_r2 (.CLK(c3), .D(r1), .QN(q3));
  BUFx2_ASAP7_75t_L u_q1 (.A(q0), .Y(q2));
  BUFx2_ASAP7_75t_L u_q2 (.A(q2), .Y(q));
endmodule
