// The level above rcb: its ports straight to the block's clock and input, the block's output
// through a routed net to a buffer that drives the output port.
module rct (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire bq;
  rcb u_blk (.clk(clk), .d(din), .q(bq));
  BUFx2_ASAP7_75t_L u_t1 (.A(bq), .Y(dout));
endmodule
