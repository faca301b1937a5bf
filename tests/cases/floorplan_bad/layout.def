VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dvina_imd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 100000 ) ;
COMPONENTS 4 ;
    - u_in.u_tile_0.u_macro fakeram7_64x256 + FIXED ( 6000 1000 ) FS ;
    - u_in.u_tile_1.u_macro fakeram7_64x256 + FIXED ( 6000 30000 ) N ;
    - u_regs.status_q SDFHx1_ASAP7_75t_R + PLACED ( 100000 50000 ) N ;
    - spare_000_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 120000 50000 ) N ;
END COMPONENTS
PINS 3 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 299900 50000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 -12 ) ( 12 12 )
        + PLACED ( 150000 100 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -800 -40000 ) ( 800 40000 )
        + FIXED ( 50000 50000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 15000 1000 ) ( 15000 99000 ) ;
END SPECIALNETS
NETS 2 ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( u_regs.status_q D )
      + ROUTED M4 ( 299900 50000 ) ( 100000 * ) M4_M5 ( * 60000 ) M5_M6 ( 25000 * ) M6_M7
      NEW M7 ( 25000 60000 ) ( 12000 * ) ;
    - clk ( PIN clk ) ( u_regs.status_q CLK ) ;
END NETS
END DESIGN
