VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_signal_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 7 ;
    - clk ( PIN clk ) ( u_root A ) + USE CLOCK
      + ROUTED Metal2 ( 1000 5000 ) ( * 20000 )
      NEW Metal1 ( 1000 20000 ) Via1_XY ;
    - clock_root ( u_root X ) ( u_leaf0 A ) ( u_leaf1 A ) ( u_leaf2 A ) ( u_leaf3 A ) + USE CLOCK
      + ROUTED Metal3 ( 2000 20000 ) ( 40000 * )
      NEW Metal2 ( 2000 20000 ) Via2_YX
      NEW Metal1 ( 2000 20000 ) Via1_XY ;
    - hot ( u_hot X ) ( u_load0 A ) ( u_load1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 3000 30000 ) ( * 90000 )
      NEW Metal1 ( 3000 30000 ) Via1_XY ;
    - quiet ( u_quiet Y ) ( u_load2 A ) + USE SIGNAL
      + ROUTED Metal1 ( 4000 40000 ) ( 9000 * ) ;
    - stray ( u_stray X ) ( u_load3 A ) + USE SIGNAL
      + ROUTED Metal7 ( 5000 50000 ) ( 9000 * ) ;
    - garbled ( u_garbled X ) ( u_load4 A ) + USE SIGNAL
      + ROUTED Metal2 ( 6000 60000 ) ( * 70000 )
      NEW Metal2 ( 6000 ) Via1_XY ;
    - broken ( u_broken Q ) ( u_load5 D ) + USE SIGNAL
      + ROUTED Metal2 ( 7000 70000 ) ( * 80000 ) ;
END NETS
END DESIGN
