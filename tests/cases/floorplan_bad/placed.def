# Placed top level, much reduced, with one planted fault for each floorplan target:
# a die of 1.57:1, u_rx2 off the grid with a wide channel, a cell and no Metal3 blockage in the keep-out, the log
# flipped so that its pins face north, trig on the north edge, a pin on TopMetal2, a nearly empty strip,
# chain 0 around u_rx1, chain 4 cut after its flop, and the VSS stripe over u_rx1 one TopMetal1 track off
# its pitch.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 314880 200340 ) ;
COMPONENTS 8 ;
    - u_rx0 prd_rx + FIXED ( 19680 11340 ) N ;
    - u_rx1 prd_rx + FIXED ( 98400 11340 ) N ;
    - u_rx2 prd_rx + FIXED ( 180000 11340 ) N ;
    - u_rx3 prd_rx + FIXED ( 255840 11340 ) N ;
    - u_log delay_log + FIXED ( 195000 60000 ) FS ;
    - flop_4 sg13g2_sdfrbp_1 + PLACED ( 20160 60480 ) N ;
    - flop_5 sg13g2_sdfrbp_1 + PLACED ( 40320 60480 ) N ;
    - stray sg13g2_buf_1 + PLACED ( 250080 150660 ) N ;
END COMPONENTS
PINS 19 ;
    - rx0_i[0] + NET rx0_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 500 )
        + FIXED ( 24680 0 ) N ;
    - rx1_i[0] + NET rx1_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 500 )
        + FIXED ( 103400 0 ) N ;
    - rx2_i[0] + NET rx2_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 500 )
        + FIXED ( 185000 0 ) N ;
    - rx3_i[0] + NET rx3_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 500 )
        + FIXED ( 260840 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 0 )
        + FIXED ( 157440 200340 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -2000 ) ( 1000 0 )
        + FIXED ( 167040 200340 ) N ;
    - trig + NET trig + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 0 )
        + FIXED ( 120000 200340 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + FIXED ( 0 60000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + FIXED ( 0 80000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + FIXED ( 0 62000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + FIXED ( 0 82000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + FIXED ( 0 64000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + FIXED ( 0 84000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + FIXED ( 0 66000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + FIXED ( 0 86000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + FIXED ( 0 68000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + FIXED ( 0 88000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + FIXED ( 0 70000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + FIXED ( 0 90000 ) N ;
END PINS
BLOCKAGES 5 ;
    - PLACEMENT RECT ( 214880 100340 ) ( 314880 200340 ) ;
    - LAYER Metal1 RECT ( 214880 100340 ) ( 314880 200340 ) ;
    - LAYER Metal2 RECT ( 214880 100340 ) ( 314880 200340 ) ;
    - LAYER Metal4 RECT ( 214880 100340 ) ( 314880 200340 ) ;
    - LAYER Metal5 RECT ( 214880 100340 ) ( 314880 200340 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 3280 + SHAPE STRIPE ( 26240 0 ) ( 26240 200340 )
      NEW TopMetal1 3280 + SHAPE STRIPE ( 65600 0 ) ( 65600 200340 )
      NEW TopMetal1 3280 + SHAPE STRIPE ( 104960 0 ) ( 104960 200340 )
      NEW TopMetal1 3280 + SHAPE STRIPE ( 144320 0 ) ( 144320 200340 )
      NEW TopMetal1 3280 + SHAPE STRIPE ( 183680 0 ) ( 183680 200340 )
      NEW TopMetal1 3280 + SHAPE STRIPE ( 223040 0 ) ( 223040 200340 )
      NEW TopMetal1 3280 + SHAPE STRIPE ( 262400 0 ) ( 262400 200340 )
      NEW TopMetal1 3280 + SHAPE STRIPE ( 301760 0 ) ( 301760 200340 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 3280 + SHAPE STRIPE ( 45920 0 ) ( 45920 200340 )
      NEW TopMetal1 3280 + SHAPE STRIPE ( 85280 0 ) ( 85280 200340 )
      NEW TopMetal1 3280 + SHAPE STRIPE ( 127920 0 ) ( 127920 200340 )
      NEW TopMetal1 3280 + SHAPE STRIPE ( 164000 0 ) ( 164000 200340 )
      NEW TopMetal1 3280 + SHAPE STRIPE ( 203360 0 ) ( 203360 200340 )
      NEW TopMetal1 3280 + SHAPE STRIPE ( 242720 0 ) ( 242720 200340 )
      NEW TopMetal1 3280 + SHAPE STRIPE ( 282080 0 ) ( 282080 200340 ) ;
END SPECIALNETS
NETS 31 ;
    - rx0_i[0] ( PIN rx0_i[0] ) ( u_rx0 rx_i[0] ) + USE SIGNAL ;
    - rx1_i[0] ( PIN rx1_i[0] ) ( u_rx1 rx_i[0] ) + USE SIGNAL ;
    - rx2_i[0] ( PIN rx2_i[0] ) ( u_rx2 rx_i[0] ) + USE SIGNAL ;
    - rx3_i[0] ( PIN rx3_i[0] ) ( u_rx3 rx_i[0] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_rx0 scan_in[0] ) + USE SIGNAL ;
    - chain0_a ( u_rx0 scan_out[0] ) ( u_rx2 scan_in[0] ) + USE SIGNAL ;
    - chain0_b ( u_rx2 scan_out[0] ) ( u_rx3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_rx3 scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_rx0 scan_in[1] ) + USE SIGNAL ;
    - chain1_a ( u_rx0 scan_out[1] ) ( u_rx1 scan_in[1] ) + USE SIGNAL ;
    - chain1_b ( u_rx1 scan_out[1] ) ( u_rx2 scan_in[1] ) + USE SIGNAL ;
    - chain1_c ( u_rx2 scan_out[1] ) ( u_rx3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_rx3 scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_rx0 scan_in[2] ) + USE SIGNAL ;
    - chain2_a ( u_rx0 scan_out[2] ) ( u_rx1 scan_in[2] ) + USE SIGNAL ;
    - chain2_b ( u_rx1 scan_out[2] ) ( u_rx2 scan_in[2] ) + USE SIGNAL ;
    - chain2_c ( u_rx2 scan_out[2] ) ( u_rx3 scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_rx3 scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_rx0 scan_in[3] ) + USE SIGNAL ;
    - chain3_a ( u_rx0 scan_out[3] ) ( u_rx1 scan_in[3] ) + USE SIGNAL ;
    - chain3_b ( u_rx1 scan_out[3] ) ( u_rx2 scan_in[3] ) + USE SIGNAL ;
    - chain3_c ( u_rx2 scan_out[3] ) ( u_rx3 scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_rx3 scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( flop_4 SCD ) + USE SIGNAL ;
    - chain4_q ( flop_4 Q ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( flop_5 SCD ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( flop_5 Q ) + USE SIGNAL ;
    - clk ( PIN clk ) ( flop_4 CLK ) ( flop_5 CLK ) + USE SIGNAL ;
    - trig ( PIN trig ) ( flop_4 D ) + USE SIGNAL ;
    - m_axis_tvalid ( PIN m_axis_tvalid ) ( stray X ) + USE SIGNAL ;
END NETS
END DESIGN
