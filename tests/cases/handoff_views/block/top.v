// The level above the small block: its ports straight to the block's pins.
module top (clk, din, dout);
  input clk;
  input din;
  output dout;
  blk u_blk (.clk(clk), .d(din), .q(dout));
endmodule
