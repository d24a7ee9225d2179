# Planted fault for tests/test_targets.py: psum_data[0] on M7, above the tile's M6.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN msm_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 87750 87750 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
    - u_op.q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1188 1080 ) N ;
    - u_op.q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2268 1080 ) N ;
    - u_acc.q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1188 1350 ) FS ;
    - u_acc.q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2268 1350 ) FS ;
    - _100_ INVx1_ASAP7_75t_L + PLACED ( 3348 1080 ) N ;
    - _101_ INVx1_ASAP7_75t_L + PLACED ( 3348 1350 ) FS ;
END COMPONENTS
PINS 15 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -42795 -144 ) ( 42795 144 )
        + FIXED ( 43875 82977 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -42795 -144 ) ( 42795 144 )
        + FIXED ( 43875 82593 ) N ;
    - rst_sync_n + NET rst_sync_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 5000 87558 ) N ;
    - cfg_parity[0] + NET cfg_parity[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 5480 87558 ) N ;
    - op_pass + NET op_pass + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 5960 87558 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 6440 87558 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 6920 87558 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 7400 87558 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 7880 87558 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 8360 87558 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 40032 87558 ) N ;
    - stall + NET stall + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 44832 87558 ) N ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 49632 87558 ) N ;
    - rd_data[0] + NET rd_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 54432 87558 ) N ;
    - psum_data[0] + NET psum_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -192 ) ( 12 192 )
        + FIXED ( 59232 87558 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 82977 ) ( 86670 82977 )
      NEW M5 120 + SHAPE STRIPE ( 1380 1080 ) ( 1380 86670 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 6480 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 6480 1080 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 82593 ) ( 86670 82593 )
      NEW M5 120 + SHAPE STRIPE ( 1572 1080 ) ( 1572 86670 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 6480 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 6480 1350 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
