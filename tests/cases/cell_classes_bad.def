# A net names hold_9, which COMPONENTS does not place: the cell count must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 3 ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - hold_1 HB1xp67_ASAP7_75t_R + PLACED ( 1500 0 ) N ;
    - u_tx_in.sp_in_ready$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
END COMPONENTS
PINS 1 ;
    - sp_in_valid + NET sp_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 0 5000 ) N ;
END PINS
NETS 3 ;
    - sp_in_valid ( PIN sp_in_valid ) ( input1 A ) + USE SIGNAL ;
    - net_1 ( input1 Y ) ( hold_1 A ) + USE SIGNAL ;
    - net_2 ( hold_9 Y ) ( u_tx_in.sp_in_ready$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
