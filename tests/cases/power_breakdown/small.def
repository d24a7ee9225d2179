VERSION 5.8 ;
DESIGN t ;
NETS 2 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clkn ( clkbuf_0 Y ) ( r1 CLK )
      + USE CLOCK ;
END NETS
END DESIGN
