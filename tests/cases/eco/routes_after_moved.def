VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 4 ;
    - eco_hold_0 BUFx2_ASAP7_75t_L + PLACED ( 16000 8640 ) FS ;
    - u_src BUFx2_ASAP7_75t_L + PLACED ( 4000 4320 ) N ;
    - u_mid BUFx2_ASAP7_75t_L + PLACED ( 12000 4320 ) N ;
    - u_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 8640 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 0 ) ( 96 192 )
        + PLACED ( 20000 0 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_reg CLK ) + USE CLOCK
      + ROUTED M4 ( 20000 0 ) ( * 9360 ) V3_M3_M4
      NEW M3 ( 20000 9360 ) ( 20160 * ) V2_M2_M3
      NEW M2 ( 20160 9360 ) ( * 9720 ) V1_M1_M2 ;
    - eco_hold_0_net ( eco_hold_0 Y ) ( u_reg D ) + USE SIGNAL
      + ROUTED M2 ( 16720 9000 ) ( 20520 * ) V1_M1_M2 ;
    - n_a ( u_src Y ) ( u_mid A ) + USE SIGNAL
      + ROUTED M2 ( 12360 5040 ) ( * 5400 )
      NEW M1 ( 4720 5040 ) V1_M1_M2
      NEW M2 ( 4720 5040 ) ( 12360 * ) V1_M1_M2 ;
    - n_b ( u_mid Y ) ( u_src A ) + USE SIGNAL
      + ROUTED M2 ( 12720 4680 ) ( 4360 * ) V1_M1_M2
      NEW M3 ( 4432 4680 ) ( * 6480 ) V2_M2_M3
      NEW M1 ( 12720 4680 ) RECT ( -36 -90 36 90 ) ;
    - n_d ( u_mid Y ) ( eco_hold_0 A ) + USE SIGNAL
      + ROUTED M2 ( 12720 5760 ) ( 16360 * ) V1_M1_M2
      NEW M3 ( 16360 5760 ) ( * 8640 ) V2_M2_M3 ;
END NETS
END DESIGN
