# Sixteen APB registers in one control tile with no apb_clk spare flop within 50 um, only a core_clk one: the floorplan check at placement must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 245430 126900 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 FS DO 4385 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 117450 N DO 4385 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - u_apb_regs.ctrl\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 6000 6000 ) N ;
    - u_apb_regs.ctrl\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 7500 6000 ) N ;
    - u_apb_regs.ctrl\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 9000 6000 ) N ;
    - u_apb_regs.ctrl\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10500 6000 ) N ;
    - u_apb_regs.ctrl\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 12000 6000 ) N ;
    - u_apb_regs.ctrl\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 13500 6000 ) N ;
    - u_apb_regs.ctrl\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 15000 6000 ) N ;
    - u_apb_regs.ctrl\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 16500 6000 ) N ;
    - u_apb_regs.ctrl\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 6000 7000 ) N ;
    - u_apb_regs.ctrl\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 7500 7000 ) N ;
    - u_apb_regs.ctrl\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 9000 7000 ) N ;
    - u_apb_regs.ctrl\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10500 7000 ) N ;
    - u_apb_regs.ctrl\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 12000 7000 ) N ;
    - u_apb_regs.ctrl\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 13500 7000 ) N ;
    - u_apb_regs.ctrl\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 15000 7000 ) N ;
    - u_apb_regs.ctrl\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 16500 7000 ) N ;
    - spare_00_tie TIELOx1_ASAP7_75t_L + FIXED ( 14000 12000 ) N ;
    - spare_00_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 14162 12000 ) N ;
    - spare_01_tie TIELOx1_ASAP7_75t_L + FIXED ( 75000 6000 ) N ;
    - spare_01_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 75162 6000 ) N ;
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
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 142000 126900 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 143000 126900 ) N ;
END PINS
NETS 8 ;
    - spare_00_low ( spare_00_tie L ) ( spare_00_flop_0 D ) + USE SIGNAL ;
    - spare_01_low ( spare_01_tie L ) ( spare_01_flop_0 D ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( spare_00_flop_0 CLK ) + USE CLOCK ;
    - apb_clk ( PIN apb_clk ) ( spare_01_flop_0 CLK ) ( u_apb_regs.ctrl\[0\]$_DFF_P_ CLK ) ( u_apb_regs.ctrl\[1\]$_DFF_P_ CLK ) ( u_apb_regs.ctrl\[2\]$_DFF_P_ CLK ) ( u_apb_regs.ctrl\[3\]$_DFF_P_ CLK ) ( u_apb_regs.ctrl\[4\]$_DFF_P_ CLK ) ( u_apb_regs.ctrl\[5\]$_DFF_P_ CLK )
      ( u_apb_regs.ctrl\[6\]$_DFF_P_ CLK ) ( u_apb_regs.ctrl\[7\]$_DFF_P_ CLK ) ( u_apb_regs.ctrl\[8\]$_DFF_P_ CLK ) ( u_apb_regs.ctrl\[9\]$_DFF_P_ CLK ) ( u_apb_regs.ctrl\[10\]$_DFF_P_ CLK ) ( u_apb_regs.ctrl\[11\]$_DFF_P_ CLK )
      ( u_apb_regs.ctrl\[12\]$_DFF_P_ CLK ) ( u_apb_regs.ctrl\[13\]$_DFF_P_ CLK ) ( u_apb_regs.ctrl\[14\]$_DFF_P_ CLK ) ( u_apb_regs.ctrl\[15\]$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_00_flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_00_flop_0 QN ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( spare_01_flop_0 SI ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( spare_01_flop_0 QN ) + USE SIGNAL ;
END NETS
END DESIGN
