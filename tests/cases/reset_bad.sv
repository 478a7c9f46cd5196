// A top whose dem_ready comes from a flop that no reset reaches: the reset check must fail.
module hxe (
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,
  input  logic         sp_in_valid,
  output logic         sp_in_ready,
  input  logic [223:0] sp_in_data,
  output logic         sp_out_valid,
  input  logic         sp_out_ready,
  output logic [223:0] sp_out_data,
  input  logic         dem_valid,
  output logic         dem_ready,
  input  logic [2:0]   dem_face,
  input  logic [7:0]   dem_site,
  output logic [7:0]   tx_valid,
  output logic [127:0] tx_data,
  input  logic [7:0]   tx_credit,
  input  logic [7:0]   rx_valid,
  input  logic [127:0] rx_data,
  output logic [7:0]   rx_credit,
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [63:0]  ld_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);
  logic held;
  always_ff @(posedge core_clk) held <= held;
  assign dem_ready = held;
  assign scan_out = '0;
  assign sp_in_ready = 1'b0;
  assign sp_out_valid = 1'b0;
  assign sp_out_data = 'x;
  assign tx_valid = '0;
  assign tx_data = 'x;
  assign rx_credit = '0;
  assign ld_ready = 1'b0;
  assign apb_prdata = 'x;
  assign apb_pready = 1'b1;
  assign apb_pslverr = 1'b0;
endmodule
