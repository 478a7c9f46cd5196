`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int CORE_CHAINS = 16;
  localparam int EXTRA_BITS = 64;
  localparam int MAX_LENGTH = 20000;
  localparam int MAX_BITS = 2 * MAX_LENGTH + EXTRA_BITS + 1;

  // Shift runs both clocks at 100 MHz. The APB clock is given another period here so that a flop on the
  // wrong clock in any chain drops or repeats bits.
  localparam real CORE_HALF_NS = 5.0;
  localparam real APB_HALF_NS = 6.5;

  logic         core_clk = 1'b1;
  logic         apb_clk = 1'b1;
  logic [16:0]  scan_in;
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
  // Both resets are held asserted: shift must not depend on them.
  hxe dut (
    .core_clk     (core_clk),
    .apb_clk      (apb_clk),
    .core_rst_n   (1'b0),
    .apb_rst_n    (1'b0),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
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

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(APB_HALF_NS) apb_clk = ~apb_clk;

  // CHAIN DESCRIPTION
  int length [CHAINS];
  int inversions [CHAINS];
  int seed;

  // A plusarg read inside a condition came back empty in Verilator 5.046, so each is read on its own line.
  initial begin
    string name;
    bit found;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length_%0d=%%d", chain);
      found = $value$plusargs(name, length[chain]);
      if (!found || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: no valid +length_%0d", chain);
        $error("chain %0d has no length", chain);
        $finish;
      end
      name = $sformatf("inversions_%0d=%%d", chain);
      found = $value$plusargs(name, inversions[chain]);
      if (!found) begin
        $display("SCAN SHIFT FAIL: no +inversions_%0d", chain);
        $error("chain %0d has no inversion count", chain);
        $finish;
      end
    end
    found = $value$plusargs("seed=%d", seed);
    if (!found) begin
      seed = 1;
    end
  end

  // SHIFT AND COMPARE
  // Bit k enters before rising edge k and leaves a chain of n flops before edge k + n, so at each falling
  // edge the output is compared with the bit that entered n edges earlier, inverted once per inversion.
  bit   sent [CHAINS][MAX_BITS];
  bit   drive [CHAINS];
  int   cycle [CHAINS];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   first_mismatch [CHAINS];
  bit   done [CHAINS];
  int unsigned state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] = state[chain] * 1103515245 + 12345 + chain;
    return state[chain][16];
  endfunction

  function automatic void step(int chain, logic observed);
    bit expected;
    if (done[chain]) begin
      return;
    end
    if (cycle[chain] >= length[chain]) begin
      expected = sent[chain][cycle[chain] - length[chain]] ^ inversions[chain][0];
      compared[chain]++;
      if (observed !== expected) begin
        if (mismatches[chain] == 0) begin
          first_mismatch[chain] = cycle[chain] - length[chain];
        end
        mismatches[chain]++;
      end
    end
    if (cycle[chain] == 2 * length[chain] + EXTRA_BITS) begin
      done[chain] = 1'b1;
      return;
    end
    sent[chain][cycle[chain]] = next_bit(chain);
    drive[chain] = sent[chain][cycle[chain]];
    cycle[chain]++;
  endfunction

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_drive
    assign scan_in[chain] = drive[chain];
  end

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = seed * 7919 + chain;
    end
  end

  always @(negedge core_clk) begin
    for (int chain = 0; chain < CORE_CHAINS; chain++) begin
      step(chain, scan_out[chain]);
    end
  end

  always @(negedge apb_clk) begin
    for (int chain = CORE_CHAINS; chain < CHAINS; chain++) begin
      step(chain, scan_out[chain]);
    end
  end

  // RESULT
  initial begin
    int failed;
    bit all_done;
    #2;
    all_done = 1'b0;
    while (!all_done) begin
      @(posedge core_clk);
      all_done = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        all_done &= done[chain];
      end
      if ($time > 64'd40_000_000) begin
        $display("SCAN SHIFT FAIL: watchdog");
        $error("shift did not finish");
        $finish;
      end
    end
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d inversions, %0d bits returned", chain, length[chain],
                 inversions[chain], compared[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d inversions, %0d of %0d bits wrong, first at bit %0d", chain,
                 length[chain], inversions[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
