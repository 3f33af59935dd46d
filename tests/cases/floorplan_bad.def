# Deliberately bad case for flow/check_floorplan.py, which must refuse it.
# The die is 2:1, the margins differ, the curvature SRAM is turned R90 and
# overlaps the eta SRAM, a buffer sits in an SRAM's halo, the south pins leave
# the hub's order, core_clk is off centre, a pin is on met5, no supply pin is
# placed, no register serves an SRAM pin, and the one scan chain mixes core_clk
# and ring_clk.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rmap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1000000 ) ;
ROW ROW_0 unithd 20240 21760 N DO 4000 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 20240 976480 FS DO 4000 BY 1 STEP 460 0 ;
COMPONENTS 6 ;
    - g_lane\[0\].u_lane.u_eta_table.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 700000 100000 ) N ;
    - g_lane\[0\].u_lane.u_curv_table.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 700000 490000 ) E ;
    - g_lane\[0\].u_lane.valid_q\[0\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 100050 900320 ) N ;
    - u_ring_bridge.hold_q\[0\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 120290 900320 ) N ;
    - halo_buffer sky130_fd_sc_hd__buf_2 + PLACED ( 697320 300560 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 30360 21760 ) N ;
END COMPONENTS
PINS 8 ;
    - obj_start + NET obj_start + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -70 ) ( 70 70 )
        + PLACED ( 500250 70 ) N ;
    - req_data[0] + NET req_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -70 ) ( 70 70 )
        + PLACED ( 900430 70 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -70 ) ( 70 70 )
        + PLACED ( 300150 999930 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -70 ) ( 70 70 )
        + PLACED ( 1000270 999930 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + PLACED ( 1010000 999200 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -70 ) ( 70 70 )
        + PLACED ( 1020390 999930 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -70 ) ( 70 70 )
        + PLACED ( 100510 999930 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -70 ) ( 70 70 )
        + PLACED ( 130630 999930 ) N ;
END PINS
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( g_lane\[0\].u_lane.valid_q\[0\] SCD ) + USE SIGNAL ;
    - valid_q ( g_lane\[0\].u_lane.valid_q\[0\] Q ) ( u_ring_bridge.hold_q\[0\] SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_ring_bridge.hold_q\[0\] Q ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( g_lane\[0\].u_lane.valid_q\[0\] CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( u_ring_bridge.hold_q\[0\] CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( g_lane\[0\].u_lane.valid_q\[0\] SCE ) ( u_ring_bridge.hold_q\[0\] SCE ) + USE SIGNAL ;
END NETS
END DESIGN
