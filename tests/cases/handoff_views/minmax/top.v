// The level above a block "blk" known by its views only.
module top (clk, din, dout);
  input clk;
  input din;
  output dout;
  blk u_blk (.clk(clk), .d(din), .q(dout));
endmodule
