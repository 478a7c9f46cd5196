# Tie nets with a second driver, a port, a load outside the spares, a load of another cluster and a flop's scan input, a tie cell that drives nothing and a cluster without one: the floorplan check at placement must fail on each.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 245430 126900 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 FS DO 4385 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 117450 N DO 4385 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - spare_00_tie TIELOx1_ASAP7_75t_L + FIXED ( 100000 30000 ) N ;
    - spare_00_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 100162 30000 ) N ;
    - spare_00_nor_0 NOR2x1_ASAP7_75t_L + FIXED ( 101512 30000 ) N ;
    - spare_01_tie TIELOx1_ASAP7_75t_L + FIXED ( 110000 30000 ) N ;
    - spare_01_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 110162 30000 ) N ;
    - spare_02_tie TIELOx1_ASAP7_75t_L + FIXED ( 120000 30000 ) N ;
    - spare_02_inv_0 INVx1_ASAP7_75t_L + FIXED ( 120162 30000 ) N ;
    - spare_03_inv_0 INVx1_ASAP7_75t_L + FIXED ( 130000 30000 ) N ;
    - u_apb_regs.fix_inv INVx1_ASAP7_75t_R + PLACED ( 102000 30270 ) FS ;
    - u_apb_regs.fix_nand NAND2x1_ASAP7_75t_L + PLACED ( 102500 30270 ) FS ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 140000 126900 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 141000 126900 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 142000 126900 ) N ;
    - ld_ready + NET spare_00_low + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 143000 126900 ) N ;
END PINS
NETS 10 ;
    - spare_00_low ( spare_00_tie L ) ( spare_00_flop_0 D ) ( spare_00_nor_0 A ) ( u_apb_regs.fix_inv Y )
      ( u_apb_regs.fix_nand A ) ( PIN ld_ready ) + USE SIGNAL ;
    - spare_01_low ( spare_01_tie L ) ( spare_01_flop_0 D ) ( spare_01_flop_0 SI ) ( spare_00_nor_0 B ) + USE SIGNAL ;
    - spare_02_low ( spare_02_inv_0 A ) + USE SIGNAL ;
    - spare_03_low ( spare_03_inv_0 A ) + USE SIGNAL ;
    - fix_data ( u_apb_regs.fix_inv A ) ( u_apb_regs.fix_nand B ) + USE SIGNAL ;
    - fix_out ( u_apb_regs.fix_nand Y ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( spare_00_flop_0 CLK ) ( spare_01_flop_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_00_flop_0 SE ) ( spare_01_flop_0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_00_flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_00_flop_0 QN ) + USE SIGNAL ;
END NETS
END DESIGN
