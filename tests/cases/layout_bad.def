# Deliberately bad case for checks/sizes.py and checks/clock_skew.py, which
# must both refuse it, with layout_bad.sdc.
# The die is 2:1 and holds eight cells instead of about 37,000. core_clk
# reaches late_flop through four delay cells, so its insertion delay and its
# skew to early_flop are far over their limits.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rmap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 390 BY 1 STEP 460 0 ;
COMPONENTS 8 ;
    - early_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20240 10880 ) N ;
    - late_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 150420 10880 ) N ;
    - delay_0 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 40020 10880 ) N ;
    - delay_1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 70380 10880 ) N ;
    - delay_2 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 100280 10880 ) N ;
    - delay_3 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 130180 10880 ) N ;
    - ring_flop_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 80040 13600 ) FS ;
    - ring_flop_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 100280 13600 ) FS ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -70 ) ( 70 70 )
        + PLACED ( 20010 99930 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -70 ) ( 70 70 )
        + PLACED ( 90390 99930 ) N ;
END PINS
NETS 10 ;
    - core_clk ( PIN core_clk ) ( early_flop CLK ) ( delay_0 A ) + USE CLOCK ;
    - delayed_0 ( delay_0 X ) ( delay_1 A ) + USE CLOCK ;
    - delayed_1 ( delay_1 X ) ( delay_2 A ) + USE CLOCK ;
    - delayed_2 ( delay_2 X ) ( delay_3 A ) + USE CLOCK ;
    - delayed_3 ( delay_3 X ) ( late_flop CLK ) + USE CLOCK ;
    - early_q ( early_flop Q ) ( late_flop D ) + USE SIGNAL ;
    - late_q ( late_flop Q ) ( early_flop D ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( ring_flop_0 CLK ) ( ring_flop_1 CLK ) + USE CLOCK ;
    - ring_q_0 ( ring_flop_0 Q ) ( ring_flop_1 D ) + USE SIGNAL ;
    - ring_q_1 ( ring_flop_1 Q ) ( ring_flop_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
