VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dvina_imd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 72144 23760 ) ;
# the rows pass under the macro, whose sites the check must leave out
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1296 BY 40 STEP 54 270 ;
ROW ROW_1 asap7sc7p5t 1080 11880 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 12150 N DO 1296 BY 39 STEP 54 270 ;
COMPONENTS 42 ;
    - u_bits.u_ctx_0.u_macro fakeram7_128x64 + FIXED ( 54000 1080 ) N ;
    - clkbuf_leaf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 27000 12150 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 28080 12150 ) N ;
    - spare_001_tie TIELOx1_ASAP7_75t_R + PLACED ( 10800 11880 ) FS ;
    - spare_001_inv0 INVx2_ASAP7_75t_R + PLACED ( 10962 11880 ) FS ;
    - spare_001_inv1 INVx2_ASAP7_75t_R + PLACED ( 11178 11880 ) FS ;
    - spare_001_inv2 INVx2_ASAP7_75t_R + PLACED ( 11394 11880 ) FS ;
    - spare_001_buf0 BUFx2_ASAP7_75t_R + PLACED ( 11610 11880 ) FS ;
    - spare_001_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 11880 11880 ) FS ;
    - spare_001_nand1 NAND2x1_ASAP7_75t_R + PLACED ( 12204 11880 ) FS ;
    - spare_001_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 12528 11880 ) FS ;
    - spare_001_nor1 NOR2x1_ASAP7_75t_R + PLACED ( 12852 11880 ) FS ;
    - spare_001_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 13176 11880 ) FS ;
    - spare_001_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 13608 11880 ) FS ;
    - spare_001_aoi22 AOI22x1_ASAP7_75t_R + PLACED ( 14040 11880 ) FS ;
    - spare_001_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 14580 11880 ) FS ;
    - spare_001_mux0 AO22x1_ASAP7_75t_R + PLACED ( 15120 11880 ) FS ;
    - spare_001_mux1 AO22x1_ASAP7_75t_R + PLACED ( 10800 12150 ) N ;
    - spare_001_xor0 XOR2x1_ASAP7_75t_R + PLACED ( 11286 12150 ) N ;
    - spare_001_xnor0 XNOR2x1_ASAP7_75t_R + PLACED ( 11934 12150 ) N ;
    - spare_001_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 12582 12150 ) N ;
    - spare_001_flop1 SDFHx1_ASAP7_75t_R + FIXED ( 13932 12150 ) N ;
    - spare_002_tie TIELOx1_ASAP7_75t_R + PLACED ( 37800 11880 ) FS ;
    - spare_002_inv0 INVx2_ASAP7_75t_R + PLACED ( 37962 11880 ) FS ;
    - spare_002_inv1 INVx2_ASAP7_75t_R + PLACED ( 38178 11880 ) FS ;
    - spare_002_inv2 INVx2_ASAP7_75t_R + PLACED ( 38394 11880 ) FS ;
    - spare_002_buf0 BUFx2_ASAP7_75t_R + PLACED ( 38610 11880 ) FS ;
    - spare_002_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 38880 11880 ) FS ;
    - spare_002_nand1 NAND2x1_ASAP7_75t_R + PLACED ( 39204 11880 ) FS ;
    - spare_002_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 39528 11880 ) FS ;
    - spare_002_nor1 NOR2x1_ASAP7_75t_R + PLACED ( 39852 11880 ) FS ;
    - spare_002_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 40176 11880 ) FS ;
    - spare_002_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 40608 11880 ) FS ;
    - spare_002_aoi22 AOI22x1_ASAP7_75t_R + PLACED ( 41040 11880 ) FS ;
    - spare_002_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 41580 11880 ) FS ;
    - spare_002_mux0 AO22x1_ASAP7_75t_R + PLACED ( 42120 11880 ) FS ;
    - spare_002_mux1 AO22x1_ASAP7_75t_R + PLACED ( 37800 12150 ) N ;
    - spare_002_xor0 XOR2x1_ASAP7_75t_R + PLACED ( 38286 12150 ) N ;
    - spare_002_xnor0 XNOR2x1_ASAP7_75t_R + PLACED ( 38934 12150 ) N ;
    - spare_002_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 39582 12150 ) N ;
    - spare_002_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 40932 12150 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 16200 11880 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 27000 0 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_leaf_0_clk A ) + USE CLOCK
      + ROUTED M5 ( 27000 0 ) ( * 12150 ) ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk Y ) ( spare_001_flop0 CLK ) ( spare_001_flop1 CLK )
       ( u_gate.u_icg CLK ) + USE CLOCK ;
    - u_gate.gclk ( u_gate.u_icg GCLK ) ( spare_002_flop0 CLK ) ( spare_002_flop1 CLK ) + USE CLOCK ;
    - spare_001_lo ( spare_001_tie L ) ( spare_001_inv0 A ) ( spare_001_inv1 A ) ( spare_001_inv2 A )
       ( spare_001_buf0 A ) ( spare_001_nand0 A ) ( spare_001_nand0 B ) ( spare_001_nand1 A ) ( spare_001_nand1 B )
       ( spare_001_nor0 A ) ( spare_001_nor0 B ) ( spare_001_nor1 A ) ( spare_001_nor1 B )
       ( spare_001_aoi21 A1 ) ( spare_001_aoi21 A2 ) ( spare_001_aoi21 B ) ( spare_001_oai21 A1 ) ( spare_001_oai21 A2 )
       ( spare_001_oai21 B ) ( spare_001_aoi22 A1 ) ( spare_001_aoi22 A2 ) ( spare_001_aoi22 B1 ) ( spare_001_aoi22 B2 )
       ( spare_001_oai22 A1 ) ( spare_001_oai22 A2 ) ( spare_001_oai22 B1 ) ( spare_001_oai22 B2 )
       ( spare_001_mux0 A1 ) ( spare_001_mux0 A2 ) ( spare_001_mux0 B1 ) ( spare_001_mux0 B2 )
       ( spare_001_mux1 A1 ) ( spare_001_mux1 A2 ) ( spare_001_mux1 B1 ) ( spare_001_mux1 B2 )
       ( spare_001_xor0 A ) ( spare_001_xor0 B ) ( spare_001_xnor0 A ) ( spare_001_xnor0 B )
       ( spare_001_flop0 D ) ( spare_001_flop0 SE ) ( spare_001_flop0 SI )
       ( spare_001_flop1 D ) ( spare_001_flop1 SE ) ( spare_001_flop1 SI ) + USE SIGNAL ;
    - spare_002_lo ( spare_002_tie L ) ( spare_002_inv0 A ) ( spare_002_inv1 A ) ( spare_002_inv2 A )
       ( spare_002_buf0 A ) ( spare_002_nand0 A ) ( spare_002_nand0 B ) ( spare_002_nand1 A ) ( spare_002_nand1 B )
       ( spare_002_nor0 A ) ( spare_002_nor0 B ) ( spare_002_nor1 A ) ( spare_002_nor1 B )
       ( spare_002_aoi21 A1 ) ( spare_002_aoi21 A2 ) ( spare_002_aoi21 B ) ( spare_002_oai21 A1 ) ( spare_002_oai21 A2 )
       ( spare_002_oai21 B ) ( spare_002_aoi22 A1 ) ( spare_002_aoi22 A2 ) ( spare_002_aoi22 B1 ) ( spare_002_aoi22 B2 )
       ( spare_002_oai22 A1 ) ( spare_002_oai22 A2 ) ( spare_002_oai22 B1 ) ( spare_002_oai22 B2 )
       ( spare_002_mux0 A1 ) ( spare_002_mux0 A2 ) ( spare_002_mux0 B1 ) ( spare_002_mux0 B2 )
       ( spare_002_mux1 A1 ) ( spare_002_mux1 A2 ) ( spare_002_mux1 B1 ) ( spare_002_mux1 B2 )
       ( spare_002_xor0 A ) ( spare_002_xor0 B ) ( spare_002_xnor0 A ) ( spare_002_xnor0 B )
       ( spare_002_flop0 D ) ( spare_002_flop0 SE ) ( spare_002_flop0 SI )
       ( spare_002_flop1 D ) ( spare_002_flop1 SE ) ( spare_002_flop1 SI ) + USE SIGNAL
      + ROUTED M1 ( 37881 11934 ) ( 38043 * ) ;
END NETS
END DESIGN
