# Spares whose names do not say what they are, a spare renamed and a cell named like a spare that the record does not list: the floorplan check at placement must fail on the renamed spare and on the flop's data input alone.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 245430 126900 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 FS DO 4385 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 117450 N DO 4385 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - fix_tie_a TIELOx1_ASAP7_75t_L + FIXED ( 100000 30000 ) N ;
    - spare_00_inv_0 SDFHx1_ASAP7_75t_L + FIXED ( 100162 30000 ) N ;
    - eco_nand_7 NAND2x1_ASAP7_75t_L + FIXED ( 101512 30000 ) N ;
    - spare_01_tie TIELOx1_ASAP7_75t_L + FIXED ( 100000 30270 ) FS ;
    - spare_00_xor_0 XOR2x2_ASAP7_75t_L + FIXED ( 100162 30270 ) FS ;
    - spare_00_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 104000 30000 ) N ;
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
NETS 8 ;
    - fix_low ( fix_tie_a L ) ( eco_nand_7 A ) ( eco_nand_7 B ) + USE SIGNAL ;
    - spare_01_low ( spare_01_tie L ) ( spare_00_xor_0 A ) ( spare_00_xor_0 B ) + USE SIGNAL ;
    - fix_in ( spare_00_buf_1 A ) + USE SIGNAL ;
    - fix_data ( spare_00_buf_1 Y ) ( spare_00_inv_0 D ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( spare_00_inv_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_00_inv_0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_00_inv_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_00_inv_0 QN ) + USE SIGNAL ;
END NETS
END DESIGN
