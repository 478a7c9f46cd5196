# CLOCK TREE AND UNCERTAINTY
# Clocks stay ideal until the flow has built the tree, set ::clock_tree_built and read this file again.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only.
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram_256x128 fakeram7_64x28 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
# The neighbour's input sees the slew at each port, so repair must buffer long wires to the edge.
set_max_transition 100 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set apb_arrival [at_mean_arrival apb_clk]

# WEST EDGE: SPINOR IN, SPINOR OUT, DEMAND
set west_in [get_ports {sp_in_valid sp_in_data[*] sp_out_ready dem_valid dem_face[*] dem_site[*]}]
set west_out [get_ports {sp_in_ready sp_out_valid sp_out_data[*] dem_ready}]
set_input_delay {*}$core_arrival -max 320 $west_in
set_input_delay {*}$core_arrival -min 0 $west_in
set_output_delay {*}$core_arrival -max 320 $west_out
set_output_delay {*}$core_arrival -min 0 $west_out

# EAST EDGE: TRANSMIT AND RECEIVE LINKS
set east_in [get_ports {tx_credit[*] rx_valid[*] rx_data[*]}]
set east_out [get_ports {tx_valid[*] tx_data[*] rx_credit[*]}]
set_input_delay {*}$core_arrival -max 400 $east_in
set_input_delay {*}$core_arrival -min 0 $east_in
set_output_delay {*}$core_arrival -max 400 $east_out
set_output_delay {*}$core_arrival -min 0 $east_out

# NORTH EDGE: LINK LOAD STREAM
set load_in [get_ports {ld_valid ld_data[*]}]
set load_out [get_ports ld_ready]
set_input_delay {*}$core_arrival -max 480 $load_in
set_input_delay {*}$core_arrival -min 0 $load_in
set_output_delay {*}$core_arrival -max 480 $load_out
set_output_delay {*}$core_arrival -min 0 $load_out

# NORTH EDGE: APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_arrival -max 2500 $apb_in
set_input_delay {*}$apb_arrival -min 0 $apb_in
set_output_delay {*}$apb_arrival -max 2500 $apb_out
set_output_delay {*}$apb_arrival -min 0 $apb_out

# NORTH EDGE: SCAN
# Chains 0 to 15 run on core_clk and chain 16 on apb_clk. Their ports take the budget of the north edge
# interface on the same clock.
set scan_core_in [get_ports {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
}]
set scan_core_out [get_ports {
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
}]
set_input_delay {*}$core_arrival -max 480 $scan_core_in
set_input_delay {*}$core_arrival -min 0 $scan_core_in
set_output_delay {*}$core_arrival -max 480 $scan_core_out
set_output_delay {*}$core_arrival -min 0 $scan_core_out
set_input_delay {*}$apb_arrival -max 2500 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_arrival -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_arrival -max 2500 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_arrival -min 0 [get_ports {scan_out[16]}]

# RESETS
# Each reset port feeds only the two-flop reset synchroniser of its domain, so it is asynchronous at the
# port; the bound keeps its route within one period of the faster clock.
set_max_delay $functional_period -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# No hold check on an asynchronous reset input: the synchroniser takes either value on any edge.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# CROSSINGS BETWEEN CORE_CLK AND APB_CLK
# The configuration copy crosses by a toggle through a two-flop synchroniser, with its data held until the
# acknowledge returns; the bound keeps every bit of the word within one core_clk period of the toggle.
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The acknowledge and the read-back word return by the same toggle scheme, with the same bound.
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
