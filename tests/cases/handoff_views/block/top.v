// The level above the small block: its ports straight to the block's pins.
module top (clk, din, rin, dout);
  input clk;
  input din;
  input rin;
  output dout;
  blk u_blk (.clk(clk), .d(din), .r(rin), .q(dout));
endmodule
