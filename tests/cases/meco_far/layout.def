VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dvina_imd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100440 23760 ) ;
# two spare groups 68 um apart; the first group's xor0 is taken, so the nearest free one is in the second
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
NETS 4 ;
    - _003511_ ( u_ctrl.settings\[80\]$_DFF_P_ QN ) ( _100001_ A ) + USE SIGNAL ;
    - _000900_ ( _100002_ Y ) ( _100001_ B ) ( spare_000_xor0 A ) + USE SIGNAL ;
    - spare_000_low ( spare_000_tie L ) ( spare_000_inv0 A ) ( spare_000_nand0 A ) ( spare_000_nand0 B )
      ( spare_000_xor0 B ) ( spare_000_xnor0 A ) ( spare_000_xnor0 B ) + USE SIGNAL ;
    - spare_001_low ( spare_001_tie L ) ( spare_001_inv0 A ) ( spare_001_nand0 A ) ( spare_001_nand0 B )
      ( spare_001_xor0 A ) ( spare_001_xor0 B ) ( spare_001_xnor0 A ) ( spare_001_xnor0 B ) + USE SIGNAL ;
END NETS
END DESIGN
