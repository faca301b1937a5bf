VERSION 5.8 ;
# the layout without spares
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dvina_imd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 72144 23760 ) ;
# the rows pass under the macro, whose sites the check must leave out
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1296 BY 40 STEP 54 270 ;
ROW ROW_1 asap7sc7p5t 1080 11880 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 12150 N DO 1296 BY 39 STEP 54 270 ;
COMPONENTS 4 ;
    - u_bits.u_ctx_0.u_macro fakeram7_128x64 + FIXED ( 54000 1080 ) N ;
    - clkbuf_leaf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 27000 12150 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 28080 12150 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 16200 11880 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 27000 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_leaf_0_clk A ) + USE CLOCK
      + ROUTED M5 ( 27000 0 ) ( * 12150 ) ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk Y ) ( u_gate.u_icg CLK ) + USE CLOCK ;
    - u_gate.gclk ( u_gate.u_icg GCLK ) + USE CLOCK ;
      + ROUTED M1 ( 37881 11934 ) ( 38043 * ) ;
END NETS
END DESIGN
