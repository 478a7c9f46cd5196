# Three SLVT cells of ten (30%) with their nets, tap cells and a macro aside: the threshold check must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
    - out_a + NET out_a + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
COMPONENTS 14 ;
    - u_macro fakeram7_64x28 + FIXED ( 10000 1000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 0 540 ) N ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_R + PLACED ( 1100 0 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 1200 0 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 1400 0 ) N ;
    - nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 1600 0 ) N ;
    - nand_1 NAND2x1_ASAP7_75t_R + PLACED ( 1800 0 ) N ;
    - nand_2 NAND2x1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2200 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2600 0 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
END COMPONENTS
NETS 13 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( u_macro clk ) + USE CLOCK ;
    - in_a ( PIN in_a ) ( inverter_0 A ) ( nand_1 A ) + USE SIGNAL ;
    - out_a ( PIN out_a ) ( inverter_1 Y ) + USE SIGNAL ;
    - net_1 ( inverter_0 Y ) ( nand_1 B ) + USE SIGNAL ;
    - net_2 ( nand_1 Y ) ( flop_0 D ) + USE SIGNAL ;
    - net_3 ( flop_0 QN ) ( buffer_0 A ) ( flop_1 SI ) + USE SIGNAL ;
    - net_4 ( buffer_0 Y ) ( u_macro ce_in ) + USE SIGNAL ;
    - net_5 ( u_macro rd_out\[0\] ) ( nand_0 A ) ( nand_0 B ) + USE SIGNAL ;
    - net_6 ( nand_0 Y ) ( inverter_1 A ) + USE SIGNAL ;
    - net_7 ( flop_1 QN ) ( nand_2 A ) ( nand_2 B ) + USE SIGNAL ;
    - net_8 ( nand_2 Y ) ( buffer_1 A ) + USE SIGNAL ;
    - net_9 ( buffer_1 Y ) ( flop_2 D ) + USE SIGNAL ;
    - net_10 ( flop_2 QN ) ( flop_1 D ) + USE SIGNAL ;
END NETS
END DESIGN
