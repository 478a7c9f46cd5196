# Spare flops with the scan enable behind an odd number of inverters, on the tie net, unconnected and behind a gate, beside one behind two inverters: the floorplan check at placement must fail on each but the first flop.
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
    - spare_00_flop_1 SDFHx1_ASAP7_75t_L + FIXED ( 101512 30000 ) N ;
    - spare_00_flop_2 SDFHx1_ASAP7_75t_L + FIXED ( 102862 30000 ) N ;
    - spare_00_flop_3 SDFHx1_ASAP7_75t_L + FIXED ( 104212 30000 ) N ;
    - spare_00_flop_4 SDFHx1_ASAP7_75t_L + FIXED ( 105562 30000 ) N ;
    - se_buf_0 BUFx4_ASAP7_75t_R + PLACED ( 100000 30270 ) FS ;
    - se_inv_0 INVx1_ASAP7_75t_R + PLACED ( 100500 30270 ) FS ;
    - se_inv_1 INVx1_ASAP7_75t_R + PLACED ( 100800 30270 ) FS ;
    - u_apb_regs.se_gate AND2x2_ASAP7_75t_R + PLACED ( 101100 30270 ) FS ;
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
NETS 14 ;
    - scan_en ( PIN scan_en ) ( se_buf_0 A ) + USE SIGNAL ;
    - se_0 ( se_buf_0 Y ) ( se_inv_0 A ) ( u_apb_regs.se_gate A ) + USE SIGNAL ;
    - se_0_n ( se_inv_0 Y ) ( se_inv_1 A ) ( spare_00_flop_1 SE ) + USE SIGNAL ;
    - se_1 ( se_inv_1 Y ) ( spare_00_flop_0 SE ) + USE SIGNAL ;
    - se_gated ( u_apb_regs.se_gate Y ) ( spare_00_flop_4 SE ) + USE SIGNAL ;
    - fix_data ( u_apb_regs.se_gate B ) + USE SIGNAL ;
    - spare_00_low ( spare_00_tie L ) ( spare_00_flop_0 D ) ( spare_00_flop_1 D ) ( spare_00_flop_2 D ) ( spare_00_flop_3 D )
      ( spare_00_flop_4 D ) ( spare_00_flop_2 SE ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( spare_00_flop_0 CLK ) ( spare_00_flop_1 CLK ) ( spare_00_flop_2 CLK ) ( spare_00_flop_3 CLK )
      ( spare_00_flop_4 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_00_flop_0 SI ) + USE SIGNAL ;
    - scan_1 ( spare_00_flop_0 QN ) ( spare_00_flop_1 SI ) + USE SIGNAL ;
    - scan_2 ( spare_00_flop_1 QN ) ( spare_00_flop_2 SI ) + USE SIGNAL ;
    - scan_3 ( spare_00_flop_2 QN ) ( spare_00_flop_3 SI ) + USE SIGNAL ;
    - scan_4 ( spare_00_flop_3 QN ) ( spare_00_flop_4 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_00_flop_4 QN ) + USE SIGNAL ;
END NETS
END DESIGN
