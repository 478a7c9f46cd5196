# A prefetched link word register and a rebuilt spinor register with no slice band in the record: the
# floorplan check of the final layout must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 245430 126900 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 FS DO 4385 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 117450 N DO 4385 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_premul.g_cmul\[0\].u_cmul.opnd_half_im\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + FIXED ( 91314 96930 ) FS ;
    - u_link_fetch.g_word\[1\].link_word\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L + FIXED ( 120014 96930 ) FS ;
    - u_rx_rebuild.sp_out_data\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L + FIXED ( 10014 96930 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
