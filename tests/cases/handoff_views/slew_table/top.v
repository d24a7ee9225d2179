// The level above a view with setup and hold tables: its ports straight to the view's pins.
module top (clk, d);
  input clk;
  input d;
  blk u_blk (.clk(clk), .d(d));
endmodule
