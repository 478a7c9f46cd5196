# A reorder macro turned R180 and an input pin on the south edge: the floorplan check must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 219132 113940 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 FS DO 3898 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 109350 N DO 3898 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_reorder_data_0 fakeram_256x128 + FIRM ( 51786 4320 ) S ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 4320 4320 ) FS ;
END COMPONENTS
PINS 1 ;
    - sp_in_data[0] + NET sp_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 100000 0 ) N ;
END PINS
NETS 1 ;
    - sp_in_data[0] ( PIN sp_in_data[0] ) ;
END NETS
END DESIGN
