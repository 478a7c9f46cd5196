# A square core of 620 rows by 3,100 sites: under the 2:1 levels' settings the floorplan check must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 176040 176040 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 FS DO 3100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 171450 N DO 3100 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 4320 4320 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
