`timescale 1ns/1ps

// The block with every input but its clocks and resets held at 0.
module hxe_at_rest (
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,
  output logic [16:0]  scan_out,
  output logic         sp_in_ready,
  output logic         sp_out_valid,
  output logic [223:0] sp_out_data,
  output logic         dem_ready,
  output logic [7:0]   tx_valid,
  output logic [127:0] tx_data,
  output logic [7:0]   rx_credit,
  output logic         ld_ready,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  hxe dut (
    .core_clk     (core_clk),
    .apb_clk      (apb_clk),
    .core_rst_n   (core_rst_n),
    .apb_rst_n    (apb_rst_n),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .sp_in_valid  (1'b0),
    .sp_in_ready  (sp_in_ready),
    .sp_in_data   ('0),
    .sp_out_valid (sp_out_valid),
    .sp_out_ready (1'b0),
    .sp_out_data  (sp_out_data),
    .dem_valid    (1'b0),
    .dem_ready    (dem_ready),
    .dem_face     ('0),
    .dem_site     ('0),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data),
    .tx_credit    ('0),
    .rx_valid     ('0),
    .rx_data      ('0),
    .rx_credit    (rx_credit),
    .ld_valid     (1'b0),
    .ld_ready     (ld_ready),
    .ld_data      ('0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    ('0),
    .apb_pwdata   ('0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

endmodule
