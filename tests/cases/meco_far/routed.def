VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dvina_imd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100440 23760 ) ;
# the near case after a patch whose new net climbs to M6, and which also moved a wire of _000900_
COMPONENTS 13 ;
    - u_ctrl.settings\[80\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10800 5400 ) N ;
    - _100001_ NAND2x1_ASAP7_75t_R + PLACED ( 16200 5400 ) N ;
    - _100002_ INVx2_ASAP7_75t_R + PLACED ( 17280 5400 ) N ;
    - spare_000_tie TIELOx1_ASAP7_75t_R + FIXED ( 10800 11880 ) FS ;
    - spare_000_inv0 INVx2_ASAP7_75t_R + FIXED ( 10962 11880 ) FS ;
    - spare_000_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 11178 11880 ) FS ;
    - spare_000_xor0 XOR2x1_ASAP7_75t_R + FIXED ( 11502 11880 ) FS ;
    - spare_000_xnor0 XNOR2x1_ASAP7_75t_R + FIXED ( 12150 11880 ) FS ;
    - spare_001_tie TIELOx1_ASAP7_75t_R + FIXED ( 79920 11880 ) FS ;
    - spare_001_inv0 INVx2_ASAP7_75t_R + FIXED ( 80082 11880 ) FS ;
    - spare_001_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 80298 11880 ) FS ;
    - spare_001_xor0 XOR2x1_ASAP7_75t_R + FIXED ( 80622 11880 ) FS ;
    - spare_001_xnor0 XNOR2x1_ASAP7_75t_R + FIXED ( 81270 11880 ) FS ;
END COMPONENTS
NETS 6 ;
    - _003511_ ( u_ctrl.settings\[80\]$_DFF_P_ QN ) ( spare_000_xor0 A ) + USE SIGNAL
      + ROUTED M2 ( 11016 5535 ) ( 11556 * )
      NEW M1 ( 11016 5535 ) VIA12
      NEW M2 ( 11556 5535 ) VIA23
      NEW M3 ( 11556 5535 ) ( * 12015 )
      NEW M2 ( 11556 12015 ) VIA23
      NEW M1 ( 11556 12015 ) VIA12 ;
    - _000900_ ( _100002_ Y ) ( _100001_ B ) ( spare_000_xor0 B ) + USE SIGNAL
      + ROUTED M2 ( 16416 5625 ) ( 17388 * )
      NEW M1 ( 16416 5625 ) VIA12 ;
    - meco_out_bit_0_n ( spare_000_xor0 Y ) ( spare_000_inv0 A ) + USE SIGNAL
      + ROUTED M2 ( 11016 12015 ) ( 11880 * ) ;
    - meco_out_bit_0_p ( spare_000_inv0 Y ) ( _100001_ A ) + USE SIGNAL
      + ROUTED M5 ( 11040 12000 ) ( * 5568 )
      NEW M5 ( 11040 12000 ) VIA56
      NEW M6 ( 11040 12000 ) ( 16272 * )
      NEW M5 ( 16272 12000 ) VIA56
      NEW M5 ( 16272 12000 ) ( * 5568 ) ;
    - spare_000_low ( spare_000_tie L ) ( spare_000_nand0 A ) ( spare_000_nand0 B )
      ( spare_000_xnor0 A ) ( spare_000_xnor0 B ) + USE SIGNAL ;
    - spare_001_low ( spare_001_tie L ) ( spare_001_inv0 A ) ( spare_001_nand0 A ) ( spare_001_nand0 B )
      ( spare_001_xor0 A ) ( spare_001_xor0 B ) ( spare_001_xnor0 A ) ( spare_001_xnor0 B ) + USE SIGNAL ;
END NETS
END DESIGN
