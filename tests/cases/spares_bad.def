# Spare cells moved, resized, removed, unfixed, rewired and in keep-outs, one fault a cell, and two unrecorded cells named like spares: the floorplan check at placement must fail on each fault and take the two for ordinary cells.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 245430 126900 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 FS DO 4385 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 117450 N DO 4385 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_reorder.u_reorder_data_0.u_macro fakeram_256x128 + FIXED ( 51786 4320 ) N ;
    - u_reorder.u_reorder_tag.u_macro fakeram7_64x28 + FIXED ( 80000 60000 ) FN ;
    - spare_00_tie TIELOx1_ASAP7_75t_L + FIXED ( 150000 60000 ) N ;
    - spare_00_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 150162 61080 ) N ;
    - spare_00_flop_1 SDFHx1_ASAP7_75t_L + FIXED ( 151512 60000 ) N ;
    - spare_00_nand_0 NAND2x2_ASAP7_75t_L + FIXED ( 152862 60000 ) N ;
    - spare_00_aoi_0 AOI21x1_ASAP7_75t_L + FIXED ( 150000 60270 ) FS ;
    - spare_00_oai_0 OAI21x1_ASAP7_75t_L + PLACED ( 150432 60270 ) FS ;
    - spare_00_xor_0 XOR2x2_ASAP7_75t_L + FIXED ( 150864 60270 ) FS ;
    - spare_00_inv_0 INVx1_ASAP7_75t_L + FIXED ( 151458 60270 ) FS ;
    - spare_00_buf_0 BUFx2_ASAP7_75t_L + FIXED ( 49800 60270 ) FS ;
    - spare_00_nor_1 NOR2x1_ASAP7_75t_L + FIXED ( 96000 60000 ) N ;
    - spare_00_inv_1 INVx1_ASAP7_75t_L + FIXED ( 60000 60270 ) FS ;
    - spare_01_tie TIELOx1_ASAP7_75t_L + FIXED ( 151620 60270 ) FS ;
    - spare_01_buf_0 BUFx2_ASAP7_75t_L + FIXED ( 151782 60270 ) FS ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 140000 126900 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 141000 126900 ) N ;
END PINS
NETS 8 ;
    - spare_00_low ( spare_00_tie L ) ( spare_00_flop_0 D ) ( spare_00_nand_0 A ) ( spare_00_nand_0 B ) ( spare_00_aoi_0 A2 )
      ( spare_00_aoi_0 B ) ( spare_00_oai_0 A1 ) ( spare_00_oai_0 A2 ) ( spare_00_oai_0 B ) ( spare_00_xor_0 A ) ( spare_00_xor_0 B )
      ( spare_00_inv_0 A ) ( spare_00_buf_0 A ) ( spare_00_nor_1 A ) ( spare_00_nor_1 B ) ( spare_00_inv_1 A ) + USE SIGNAL ;
    - spare_01_low ( spare_01_tie L ) ( spare_01_buf_0 A ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( spare_00_flop_0 CLK ) + USE CLOCK ;
    - apb_clk ( PIN apb_clk ) ( spare_00_flop_1 CLK ) + USE CLOCK ;
    - fix_data ( spare_00_flop_1 D ) ( spare_00_aoi_0 A1 ) + USE SIGNAL ;
    - fix_out ( spare_00_inv_0 Y ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_00_flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_00_flop_0 QN ) + USE SIGNAL ;
END NETS
END DESIGN
