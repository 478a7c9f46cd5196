VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 3 ;
    - clkbuf_leaf_0_core_clk BUFx4_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_reorder.way_valid\[3\]\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - _000001_ INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( clkbuf_leaf_0_core_clk A ) + USE CLOCK ;
    - clknet_leaf_0_core_clk ( clkbuf_leaf_0_core_clk Y ) ( u_reorder.way_valid\[3\]\[0\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_reorder.way_valid\[3\]\[0\]$_DFFE_PP_ SE ) + USE SIGNAL ;
    - _000002_ ( u_reorder.way_valid\[3\]\[0\]$_DFFE_PP_ QN ) ( _000001_ A ) ( u_reorder.way_valid\[3\]\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
END NETS
END DESIGN
