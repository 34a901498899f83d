VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_signal_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
VIAS 1 ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER Metal1 WIDTH 160 SPACING 520
      + LAYER Metal2 WIDTH 400 SPACING 560
      + LAYER Metal3 WIDTH 400 SPACING 440 ;
END NONDEFAULTRULES
NETS 7 ;
    - clk ( PIN clk ) ( u_root A ) + USE CLOCK
      + ROUTED Metal2 ( 1000 5000 ) ( * 20000 )
      NEW Metal1 ( 1000 20000 ) via1_2_2200_440_1_5_410_410 ;
    - clock_root ( u_root X ) ( u_gate CLK ) ( u_leaf0 A ) ( u_leaf1 A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED Metal3 ( 2000 20000 ) ( 40000 * )
      NEW Metal2 ( 2000 20000 ) ( * 60000 ) Via2_YX
      NEW Metal2 TAPER ( 2000 60000 ) ( 2400 * )
      NEW Metal1 TAPER ( 2400 60000 ) RECT ( -320 80 -145 105 )
      NEW Metal1 ( 2400 60000 ) Via1_DC1B ;
    - gated_clock ( u_gate GCLK ) ( u_leaf2 A ) ( u_leaf3 A ) + USE CLOCK
      + ROUTED Metal1 ( 3000 30000 ) ( 9000 * ) ;
    - tck ( PIN tck ) ( u_tap_root A ) + USE CLOCK
      + ROUTED Metal4 ( 4000 40000 ) ( * 90000 )
      NEW Metal4 ( 4000 90000 ) Via4_YX
      NEW Metal5 ( 4000 90000 ) ( 150000 * )
      NEW Metal5 ( 150000 90000 ) TopVia1EWNS
      NEW TopMetal1 ( 150000 90000 ) ( * 120000 ) ;
    - scan_enable_copy ( u_scan_buffer X ) ( u_flop0 SE ) ( u_flop1 SE ) + USE SIGNAL
      + ROUTED Metal3 ( 5000 50000 ) ( 90000 * )
      NEW Metal2 ( 5000 50000 ) Via2_YX ;
    - u_history.read_data\[3\] ( u_history.u_macro A_DOUT[3] ) ( u_capture D ) + USE SIGNAL
      + ROUTED Metal2 ( 6000 60000 ) ( * 70000 )
      NEW Metal2 ( 6000 70000 ) Via2_YX
      NEW Metal3 ( 6000 70000 ) ( 9000 * )
      NEW Metal3 ( 9000 70000 ) VIRTUAL ( 9500 70000 ) ( 9800 * ) ;
    - tie_high ( u_tie L_HI ) ( u_macro A_DLY ) + USE SIGNAL
      + ROUTED Metal1 ( 7000 70000 ) ( 7400 * ) ;
END NETS
END DESIGN
