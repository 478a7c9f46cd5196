# A spare NAND, a spare flop and an inverter of the tie-low rewired by an ECO, beside a NOR left on its tie net: the floorplan check must fail with an ECO record that leaves out the NAND, and with one that lists the NOR.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 245430 126900 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 FS DO 4385 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 117450 N DO 4385 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - spare_00_tie TIELOx1_ASAP7_75t_L + FIXED ( 100000 30000 ) N ;
    - spare_00_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 100162 30000 ) N ;
    - spare_00_nand_0 NAND2x1_ASAP7_75t_L + FIXED ( 101512 30000 ) N ;
    - spare_00_nor_0 NOR2x1_ASAP7_75t_L + FIXED ( 101836 30000 ) N ;
    - spare_00_inv_0 INVx1_ASAP7_75t_L + FIXED ( 102160 30000 ) N ;
    - u_link_load.addr_inv INVx1_ASAP7_75t_R + PLACED ( 102500 30270 ) FS ;
END COMPONENTS
PINS 3 ;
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
END PINS
NETS 10 ;
    - spare_00_low ( spare_00_tie L ) ( spare_00_nor_0 A ) ( spare_00_nor_0 B ) ( spare_00_inv_0 A ) + USE SIGNAL ;
    - addr_q ( u_link_load.addr_inv A ) + USE SIGNAL ;
    - addr_n ( u_link_load.addr_inv Y ) ( spare_00_nand_0 A ) + USE SIGNAL ;
    - eco_one ( spare_00_inv_0 Y ) ( spare_00_nand_0 B ) + USE SIGNAL ;
    - eco_set_n ( spare_00_nand_0 Y ) ( spare_00_flop_0 D ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( spare_00_flop_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_00_flop_0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_00_flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_00_flop_0 QN ) + USE SIGNAL ;
END NETS
END DESIGN
