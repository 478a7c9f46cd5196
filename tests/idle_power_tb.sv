`timescale 1ns/1ps

module idle_power_tb;

  localparam real CORE_PERIOD_NS = 0.888889;
  localparam real APB_PERIOD_NS = 5.0;
  localparam int RESET_CORE_CYCLES = 4;
  localparam int RESET_APB_CYCLES = 4;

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

  // CLOCKS
  // Each core edge is placed at its own multiple of the half period, so the 1 ps steps round single edges
  // but the mean period stays 888.889 ps over the window.
  longint core_edges = 0;

  always begin
    core_edges++;
    #(core_edges * CORE_PERIOD_NS / 2 - $realtime);
    core_clk = ~core_clk;
  end

  always #(APB_PERIOD_NS / 2) apb_clk = ~apb_clk;

  // CHECKS
  // In the window no port may show traffic, and control outputs must be 0 or 1.
  int  failures = 0;
  bit  checking = 1'b0;
  int  credit_edges = 0;

  task automatic expect_idle(string name, logic [7:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0) begin
        failures++;
        if (failures <= 20) begin
          $display("%t: %s bit %0d is %b in the idle window", $realtime, name, bit_index, value[bit_index]);
        end
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      expect_idle("sp_in_ready", 8'(sp_in_ready), 1);
      expect_idle("sp_out_valid", 8'(sp_out_valid), 1);
      expect_idle("dem_ready", 8'(dem_ready), 1);
      expect_idle("tx_valid", 8'(tx_valid), 8);
      expect_idle("ld_ready", 8'(ld_ready), 1);
      if ($isunknown(rx_credit)) begin
        failures++;
        $display("%t: rx_credit is %b in the idle window", $realtime, rx_credit);
      end
      credit_edges += $countones(rx_credit);
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      expect_idle("apb_pready", 8'(apb_pready), 1);
      expect_idle("apb_pslverr", 8'(apb_pslverr), 1);
    end
  end

  // RESETS AND WINDOW
  // The window runs from the first falling core edge after +idle_start_ns for +idle_cycles core cycles, and
  // every net and cell pin under the block goes into the dump over exactly that time.
  real    idle_start_ns;
  int     idle_cycles;
  string  dump_file;
  real    window_start_ns;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("idle_start_ns=%f", idle_start_ns) || !$value$plusargs("idle_cycles=%d", idle_cycles) ||
        !$value$plusargs("vcd=%s", dump_file)) begin
      $display("IDLE FAIL: +idle_start_ns, +idle_cycles and +vcd must be given");
      $fatal(1, "missing plusargs");
    end

    fork
      begin
        repeat (RESET_APB_CYCLES) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CORE_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    if ($realtime >= idle_start_ns) begin
      $display("IDLE FAIL: the resets end after the window's start at %.3f ns", idle_start_ns);
      $fatal(1, "window starts too early");
    end

    // The rest of the reset (the handshakes' own reset and the configuration copy) settles before the window.
    #(idle_start_ns - $realtime);
    @(negedge core_clk);
    window_start_ns = $realtime;
    $dumpfile(dump_file);
    $dumpvars(0, rest.dut);
    checking = 1'b1;
    repeat (idle_cycles) @(negedge core_clk);
    checking = 1'b0;
    if (credit_edges > 0) begin
      failures++;
      $display("rx_credit was high in %0d link cycles of the idle window", credit_edges);
    end
    $display("FIGURE idle_window_ns %.3f %.3f", window_start_ns, $realtime);
    $display("FIGURE idle_core_cycles %0d", idle_cycles);
    $display("FIGURE core_period_ps %.3f", ($realtime - window_start_ns) * 1000.0 / idle_cycles);
    if (failures > 0) begin
      $display("IDLE FAIL: %0d port bits showed traffic or were unknown in the idle window", failures);
      $error("traffic in the idle window");
    end else begin
      $display("IDLE PASS: %0d core cycles without traffic after reset", idle_cycles);
    end
    $finish;
  end

endmodule
