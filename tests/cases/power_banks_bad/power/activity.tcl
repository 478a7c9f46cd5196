set "::so::activity(core_clk)" {2.25209e+09 0.499995}
set "::so::activity(core_rst_n)" {189076 0.993116}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(clkbuf_leaf_0_core_clk.A)" {2.25209e+09 0.499995}
set ::so::activity(u_reorder.way_valid\[3\]\[0\]\$_DFFE_PP_.CLK) {2.25209e+09 0.499995}
set "::so::activity(u_reorder.way_valid\[3\]\[0\]\$_DFFE_PP_.D)" {0 0}
