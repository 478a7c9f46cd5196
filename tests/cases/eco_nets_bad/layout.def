# ECO layout against reference.def with nets.txt: net_a moved 36 nm on M2, net_b gained a pin without new wires, VSS moved one row, net_d missing, net_e new and unlisted, and the listed spare_00_low without wires.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 5 ;
    - u_inv_a INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_inv_b INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_nand NAND2x1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - spare_00_inv_0 INVx1_ASAP7_75t_L + FIXED ( 4320 1080 ) N ;
    - spare_00_tie TIELOx1_ASAP7_75t_L + FIXED ( 5400 1080 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1350 ) ( 20000 1350 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1620 ) ( 20000 1620 ) ;
END SPECIALNETS
NETS 5 ;
    - net_a ( u_inv_a Y ) ( u_nand A ) + USE SIGNAL
      + ROUTED M2 ( 1161 1251 ) ( 3321 * )
      NEW M1 ( 1161 1215 ) VIA12
      NEW M1 ( 3321 1215 ) VIA12 ;
    - net_b ( u_inv_b Y ) ( u_nand B ) ( spare_00_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 2241 1251 ) ( 3393 * )
      NEW M1 ( 2241 1251 ) VIA12
      NEW M1 ( 3393 1251 ) VIA12 ;
    - net_c ( u_nand Y ) ( u_inv_b A ) + USE SIGNAL
      + ROUTED M3 ( 3465 1161 ) ( * 1611 )
      NEW M2 ( 2169 1611 ) ( 3465 * )
      NEW M2 ( 3465 1611 ) VIA23
      NEW M2 ( 3465 1161 ) VIA23
      NEW M1 ( 2169 1611 ) VIA12
      NEW M1 ( 3465 1161 ) VIA12 ;
    - net_e ( u_inv_a A ) ( u_nand Y ) + USE SIGNAL ;
    - spare_00_low ( spare_00_tie L ) ( spare_00_inv_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
