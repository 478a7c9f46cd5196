`timescale 1ns/1ps

module reset_check_tb;

  localparam real CORE_PERIOD_NS = 0.888889;
  localparam real APB_PERIOD_NS = 5.0;
  localparam int RESET_APB_CYCLES = 6;
  localparam int CHECK_CORE_CYCLES = 128;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic [16:0]  scan_out;
  logic         sp_in_ready;
  logic         sp_out_valid;
  logic [223:0] sp_out_data;
  logic         dem_ready;
  logic [7:0]   tx_valid;
  logic [127:0] tx_data;
  logic [7:0]   rx_credit;
  logic         ld_ready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // DESIGN
  hxe_at_rest rest (
    .core_clk     (core_clk),
    .apb_clk      (apb_clk),
    .core_rst_n   (core_rst_n),
    .apb_rst_n    (apb_rst_n),
    .scan_out     (scan_out),
    .sp_in_ready  (sp_in_ready),
    .sp_out_valid (sp_out_valid),
    .sp_out_data  (sp_out_data),
    .dem_ready    (dem_ready),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data),
    .rx_credit    (rx_credit),
    .ld_ready     (ld_ready),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(APB_PERIOD_NS / 2) apb_clk = ~apb_clk;

  // CHECKS
  // Control outputs must be 0 or 1. A data bus may be unknown only while its valid is low; the APB read
  // data has no transfer here, since apb_psel stays low.
  int  failures = 0;
  bit  checking = 1'b0;

  function automatic void expect_known(string name, logic [255:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        failures++;
        if (failures <= 20) begin
          $display("%t: %s bit %0d is %b", $realtime, name, bit_index, value[bit_index]);
        end
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("sp_in_ready", sp_in_ready, 1);
      expect_known("sp_out_valid", sp_out_valid, 1);
      expect_known("dem_ready", dem_ready, 1);
      expect_known("tx_valid", tx_valid, 8);
      expect_known("rx_credit", rx_credit, 8);
      expect_known("ld_ready", ld_ready, 1);
      expect_known("scan_out", scan_out, 17);
      if (sp_out_valid === 1'b1) begin
        expect_known("sp_out_data", sp_out_data, 224);
      end
      for (int link = 0; link < 8; link++) begin
        if (tx_valid[link] === 1'b1) begin
          expect_known($sformatf("tx_data link %0d", link), tx_data[16 * link +: 16], 16);
        end
      end
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      expect_known("apb_pready", apb_pready, 1);
      expect_known("apb_pslverr", apb_pslverr, 1);
    end
  end

  // RESETS
  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (RESET_APB_CYCLES) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    checking = 1'b1;
    repeat (CHECK_CORE_CYCLES) @(negedge core_clk);
    checking = 1'b0;
    if (failures > 0) begin
      $display("RESET CHECK FAIL: %0d unknown control output bits in %0d core cycles after reset", failures,
               CHECK_CORE_CYCLES);
      $error("unknown control outputs after reset");
    end else begin
      $display("RESET CHECK PASS: no unknown control output in %0d core cycles after reset", CHECK_CORE_CYCLES);
    end
    $finish;
  end

endmodule
