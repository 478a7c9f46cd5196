// Chain 5's middle flop has its scan enable tied low: the scan shift check must fail on chain 5.
module hxe (apb_clk,
    apb_penable,
    apb_pready,
    apb_psel,
    apb_pslverr,
    apb_pwrite,
    apb_rst_n,
    core_clk,
    core_rst_n,
    dem_ready,
    dem_valid,
    ld_ready,
    ld_valid,
    scan_en,
    sp_in_ready,
    sp_in_valid,
    sp_out_ready,
    sp_out_valid,
    apb_paddr,
    apb_prdata,
    apb_pwdata,
    dem_face,
    dem_site,
    ld_data,
    rx_credit,
    rx_data,
    rx_valid,
    scan_in,
    scan_out,
    sp_in_data,
    sp_out_data,
    tx_credit,
    tx_data,
    tx_valid);
 input apb_clk;
 input apb_penable;
 output apb_pready;
 input apb_psel;
 output apb_pslverr;
 input apb_pwrite;
 input apb_rst_n;
 input core_clk;
 input core_rst_n;
 output dem_ready;
 input dem_valid;
 output ld_ready;
 input ld_valid;
 input scan_en;
 output sp_in_ready;
 input sp_in_valid;
 input sp_out_ready;
 output sp_out_valid;
 input [11:0] apb_paddr;
 output [31:0] apb_prdata;
 input [31:0] apb_pwdata;
 input [2:0] dem_face;
 input [7:0] dem_site;
 input [63:0] ld_data;
 output [7:0] rx_credit;
 input [127:0] rx_data;
 input [7:0] rx_valid;
 input [16:0] scan_in;
 output [16:0] scan_out;
 input [223:0] sp_in_data;
 output [223:0] sp_out_data;
 input [7:0] tx_credit;
 output [127:0] tx_data;
 output [7:0] tx_valid;


 wire gated_clk;
 ICGx1_ASAP7_75t_R clock_gate (.CLK(core_clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));
 wire chain_0_q0;
 SDFHx1_ASAP7_75t_R chain_0_flop_0 (.CLK(core_clk), .D(1'b0), .QN(chain_0_q0), .SE(scan_en), .SI(scan_in[0]));
 wire chain_0_q1;
 SDFHx1_ASAP7_75t_R chain_0_flop_1 (.CLK(core_clk), .D(1'b0), .QN(chain_0_q1), .SE(scan_en), .SI(chain_0_q0));
 wire chain_0_q2;
 SDFHx1_ASAP7_75t_R chain_0_flop_2 (.CLK(core_clk), .D(1'b0), .QN(chain_0_q2), .SE(scan_en), .SI(chain_0_q1));
 BUFx2_ASAP7_75t_R chain_0_out (.A(chain_0_q2), .Y(scan_out[0]));
 wire chain_1_q0;
 SDFHx1_ASAP7_75t_R chain_1_flop_0 (.CLK(gated_clk), .D(1'b0), .QN(chain_1_q0), .SE(scan_en), .SI(scan_in[1]));
 wire chain_1_q1;
 SDFHx1_ASAP7_75t_R chain_1_flop_1 (.CLK(gated_clk), .D(1'b0), .QN(chain_1_q1), .SE(scan_en), .SI(chain_1_q0));
 wire chain_1_q2;
 SDFHx1_ASAP7_75t_R chain_1_flop_2 (.CLK(gated_clk), .D(1'b0), .QN(chain_1_q2), .SE(scan_en), .SI(chain_1_q1));
 BUFx2_ASAP7_75t_R chain_1_out (.A(chain_1_q2), .Y(scan_out[1]));
 wire chain_2_q0;
 SDFHx1_ASAP7_75t_R chain_2_flop_0 (.CLK(core_clk), .D(1'b0), .QN(chain_2_q0), .SE(scan_en), .SI(scan_in[2]));
 wire chain_2_inverted;
 INVx1_ASAP7_75t_R chain_2_inverter (.A(chain_2_q0), .Y(chain_2_inverted));
 wire chain_2_q1;
 SDFHx1_ASAP7_75t_R chain_2_flop_1 (.CLK(core_clk), .D(1'b0), .QN(chain_2_q1), .SE(scan_en), .SI(chain_2_inverted));
 wire chain_2_q2;
 SDFHx1_ASAP7_75t_R chain_2_flop_2 (.CLK(core_clk), .D(1'b0), .QN(chain_2_q2), .SE(scan_en), .SI(chain_2_q1));
 BUFx2_ASAP7_75t_R chain_2_out (.A(chain_2_q2), .Y(scan_out[2]));
 wire chain_3_q0;
 SDFHx1_ASAP7_75t_R chain_3_flop_0 (.CLK(core_clk), .D(1'b0), .QN(chain_3_q0), .SE(scan_en), .SI(scan_in[3]));
 wire chain_3_q1;
 SDFHx1_ASAP7_75t_R chain_3_flop_1 (.CLK(core_clk), .D(1'b0), .QN(chain_3_q1), .SE(scan_en), .SI(chain_3_q0));
 wire chain_3_q2;
 SDFHx1_ASAP7_75t_R chain_3_flop_2 (.CLK(core_clk), .D(1'b0), .QN(chain_3_q2), .SE(scan_en), .SI(chain_3_q1));
 BUFx2_ASAP7_75t_R chain_3_out (.A(chain_3_q2), .Y(scan_out[3]));
 wire chain_4_q0;
 SDFHx1_ASAP7_75t_R chain_4_flop_0 (.CLK(core_clk), .D(1'b0), .QN(chain_4_q0), .SE(scan_en), .SI(scan_in[4]));
 wire chain_4_q1;
 SDFHx1_ASAP7_75t_R chain_4_flop_1 (.CLK(core_clk), .D(1'b0), .QN(chain_4_q1), .SE(scan_en), .SI(chain_4_q0));
 wire chain_4_q2;
 SDFHx1_ASAP7_75t_R chain_4_flop_2 (.CLK(core_clk), .D(1'b0), .QN(chain_4_q2), .SE(scan_en), .SI(chain_4_q1));
 BUFx2_ASAP7_75t_R chain_4_out (.A(chain_4_q2), .Y(scan_out[4]));
 wire chain_5_q0;
 SDFHx1_ASAP7_75t_R chain_5_flop_0 (.CLK(core_clk), .D(1'b0), .QN(chain_5_q0), .SE(scan_en), .SI(scan_in[5]));
 wire chain_5_q1;
 SDFHx1_ASAP7_75t_R chain_5_flop_1 (.CLK(core_clk), .D(1'b0), .QN(chain_5_q1), .SE(1'b0), .SI(chain_5_q0));
 wire chain_5_q2;
 SDFHx1_ASAP7_75t_R chain_5_flop_2 (.CLK(core_clk), .D(1'b0), .QN(chain_5_q2), .SE(scan_en), .SI(chain_5_q1));
 BUFx2_ASAP7_75t_R chain_5_out (.A(chain_5_q2), .Y(scan_out[5]));
 wire chain_6_q0;
 SDFHx1_ASAP7_75t_R chain_6_flop_0 (.CLK(core_clk), .D(1'b0), .QN(chain_6_q0), .SE(scan_en), .SI(scan_in[6]));
 wire chain_6_q1;
 SDFHx1_ASAP7_75t_R chain_6_flop_1 (.CLK(core_clk), .D(1'b0), .QN(chain_6_q1), .SE(scan_en), .SI(chain_6_q0));
 wire chain_6_q2;
 SDFHx1_ASAP7_75t_R chain_6_flop_2 (.CLK(core_clk), .D(1'b0), .QN(chain_6_q2), .SE(scan_en), .SI(chain_6_q1));
 BUFx2_ASAP7_75t_R chain_6_out (.A(chain_6_q2), .Y(scan_out[6]));
 wire chain_7_q0;
 SDFHx1_ASAP7_75t_R chain_7_flop_0 (.CLK(core_clk), .D(1'b0), .QN(chain_7_q0), .SE(scan_en), .SI(scan_in[7]));
 wire chain_7_q1;
 SDFHx1_ASAP7_75t_R chain_7_flop_1 (.CLK(core_clk), .D(1'b0), .QN(chain_7_q1), .SE(scan_en), .SI(chain_7_q0));
 wire chain_7_q2;
 SDFHx1_ASAP7_75t_R chain_7_flop_2 (.CLK(core_clk), .D(1'b0), .QN(chain_7_q2), .SE(scan_en), .SI(chain_7_q1));
 BUFx2_ASAP7_75t_R chain_7_out (.A(chain_7_q2), .Y(scan_out[7]));
 wire chain_8_q0;
 SDFHx1_ASAP7_75t_R chain_8_flop_0 (.CLK(core_clk), .D(1'b0), .QN(chain_8_q0), .SE(scan_en), .SI(scan_in[8]));
 wire chain_8_q1;
 SDFHx1_ASAP7_75t_R chain_8_flop_1 (.CLK(core_clk), .D(1'b0), .QN(chain_8_q1), .SE(scan_en), .SI(chain_8_q0));
 wire chain_8_q2;
 SDFHx1_ASAP7_75t_R chain_8_flop_2 (.CLK(core_clk), .D(1'b0), .QN(chain_8_q2), .SE(scan_en), .SI(chain_8_q1));
 BUFx2_ASAP7_75t_R chain_8_out (.A(chain_8_q2), .Y(scan_out[8]));
 wire chain_9_q0;
 SDFHx1_ASAP7_75t_R chain_9_flop_0 (.CLK(core_clk), .D(1'b0), .QN(chain_9_q0), .SE(scan_en), .SI(scan_in[9]));
 wire chain_9_q1;
 SDFHx1_ASAP7_75t_R chain_9_flop_1 (.CLK(core_clk), .D(1'b0), .QN(chain_9_q1), .SE(scan_en), .SI(chain_9_q0));
 wire chain_9_q2;
 SDFHx1_ASAP7_75t_R chain_9_flop_2 (.CLK(core_clk), .D(1'b0), .QN(chain_9_q2), .SE(scan_en), .SI(chain_9_q1));
 BUFx2_ASAP7_75t_R chain_9_out (.A(chain_9_q2), .Y(scan_out[9]));
 wire chain_10_q0;
 SDFHx1_ASAP7_75t_R chain_10_flop_0 (.CLK(core_clk), .D(1'b0), .QN(chain_10_q0), .SE(scan_en), .SI(scan_in[10]));
 wire chain_10_q1;
 SDFHx1_ASAP7_75t_R chain_10_flop_1 (.CLK(core_clk), .D(1'b0), .QN(chain_10_q1), .SE(scan_en), .SI(chain_10_q0));
 wire chain_10_q2;
 SDFHx1_ASAP7_75t_R chain_10_flop_2 (.CLK(core_clk), .D(1'b0), .QN(chain_10_q2), .SE(scan_en), .SI(chain_10_q1));
 BUFx2_ASAP7_75t_R chain_10_out (.A(chain_10_q2), .Y(scan_out[10]));
 wire chain_11_q0;
 SDFHx1_ASAP7_75t_R chain_11_flop_0 (.CLK(core_clk), .D(1'b0), .QN(chain_11_q0), .SE(scan_en), .SI(scan_in[11]));
 wire chain_11_q1;
 SDFHx1_ASAP7_75t_R chain_11_flop_1 (.CLK(core_clk), .D(1'b0), .QN(chain_11_q1), .SE(scan_en), .SI(chain_11_q0));
 wire chain_11_q2;
 SDFHx1_ASAP7_75t_R chain_11_flop_2 (.CLK(core_clk), .D(1'b0), .QN(chain_11_q2), .SE(scan_en), .SI(chain_11_q1));
 BUFx2_ASAP7_75t_R chain_11_out (.A(chain_11_q2), .Y(scan_out[11]));
 wire chain_12_q0;
 SDFHx1_ASAP7_75t_R chain_12_flop_0 (.CLK(core_clk), .D(1'b0), .QN(chain_12_q0), .SE(scan_en), .SI(scan_in[12]));
 wire chain_12_q1;
 SDFHx1_ASAP7_75t_R chain_12_flop_1 (.CLK(core_clk), .D(1'b0), .QN(chain_12_q1), .SE(scan_en), .SI(chain_12_q0));
 wire chain_12_q2;
 SDFHx1_ASAP7_75t_R chain_12_flop_2 (.CLK(core_clk), .D(1'b0), .QN(chain_12_q2), .SE(scan_en), .SI(chain_12_q1));
 BUFx2_ASAP7_75t_R chain_12_out (.A(chain_12_q2), .Y(scan_out[12]));
 wire chain_13_q0;
 SDFHx1_ASAP7_75t_R chain_13_flop_0 (.CLK(core_clk), .D(1'b0), .QN(chain_13_q0), .SE(scan_en), .SI(scan_in[13]));
 wire chain_13_q1;
 SDFHx1_ASAP7_75t_R chain_13_flop_1 (.CLK(core_clk), .D(1'b0), .QN(chain_13_q1), .SE(scan_en), .SI(chain_13_q0));
 wire chain_13_q2;
 SDFHx1_ASAP7_75t_R chain_13_flop_2 (.CLK(core_clk), .D(1'b0), .QN(chain_13_q2), .SE(scan_en), .SI(chain_13_q1));
 BUFx2_ASAP7_75t_R chain_13_out (.A(chain_13_q2), .Y(scan_out[13]));
 wire chain_14_q0;
 SDFHx1_ASAP7_75t_R chain_14_flop_0 (.CLK(core_clk), .D(1'b0), .QN(chain_14_q0), .SE(scan_en), .SI(scan_in[14]));
 wire chain_14_q1;
 SDFHx1_ASAP7_75t_R chain_14_flop_1 (.CLK(core_clk), .D(1'b0), .QN(chain_14_q1), .SE(scan_en), .SI(chain_14_q0));
 wire chain_14_q2;
 SDFHx1_ASAP7_75t_R chain_14_flop_2 (.CLK(core_clk), .D(1'b0), .QN(chain_14_q2), .SE(scan_en), .SI(chain_14_q1));
 BUFx2_ASAP7_75t_R chain_14_out (.A(chain_14_q2), .Y(scan_out[14]));
 wire chain_15_q0;
 SDFHx1_ASAP7_75t_R chain_15_flop_0 (.CLK(core_clk), .D(1'b0), .QN(chain_15_q0), .SE(scan_en), .SI(scan_in[15]));
 wire chain_15_q1;
 SDFHx1_ASAP7_75t_R chain_15_flop_1 (.CLK(core_clk), .D(1'b0), .QN(chain_15_q1), .SE(scan_en), .SI(chain_15_q0));
 wire chain_15_q2;
 SDFHx1_ASAP7_75t_R chain_15_flop_2 (.CLK(core_clk), .D(1'b0), .QN(chain_15_q2), .SE(scan_en), .SI(chain_15_q1));
 BUFx2_ASAP7_75t_R chain_15_out (.A(chain_15_q2), .Y(scan_out[15]));
 wire chain_16_q0;
 SDFHx1_ASAP7_75t_R chain_16_flop_0 (.CLK(apb_clk), .D(1'b0), .QN(chain_16_q0), .SE(scan_en), .SI(scan_in[16]));
 wire chain_16_q1;
 SDFHx1_ASAP7_75t_R chain_16_flop_1 (.CLK(apb_clk), .D(1'b0), .QN(chain_16_q1), .SE(scan_en), .SI(chain_16_q0));
 wire chain_16_q2;
 SDFHx1_ASAP7_75t_R chain_16_flop_2 (.CLK(apb_clk), .D(1'b0), .QN(chain_16_q2), .SE(scan_en), .SI(chain_16_q1));
 BUFx2_ASAP7_75t_R chain_16_out (.A(chain_16_q2), .Y(scan_out[16]));
endmodule
