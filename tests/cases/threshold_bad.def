# Three SLVT cells of ten (30%), tap cells and a macro aside, and no NETS section: the threshold check cannot run, since its table by unit follows the nets.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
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
END DESIGN
