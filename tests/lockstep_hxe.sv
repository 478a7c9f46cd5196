// Release 1.4 and the power-recovered level run side by side, with every output compared in every cycle.
module hxe #(
  parameter int NUM_CMUL = 6
) (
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

  // OUTPUT PORTS
  localparam int PORTS = 12;
  localparam int OUTPUT_BITS = 423;

  localparam string PORT_NAME [PORTS] = '{
    "scan_out", "sp_in_ready", "sp_out_valid", "sp_out_data", "dem_ready", "tx_valid", "tx_data", "rx_credit",
    "ld_ready", "apb_prdata", "apb_pready", "apb_pslverr"
  };
  localparam int PORT_WIDTH [PORTS] = '{17, 1, 1, 224, 1, 8, 128, 8, 1, 32, 1, 1};

  // Both copies' outputs, packed in the order of PORT_NAME from the top bit down.
  logic [OUTPUT_BITS-1:0] release_outputs;
  logic [OUTPUT_BITS-1:0] level_outputs;

  assign {scan_out, sp_in_ready, sp_out_valid, sp_out_data, dem_ready, tx_valid, tx_data, rx_credit, ld_ready,
          apb_prdata, apb_pready, apb_pslverr} = release_outputs;

  // RELEASE 1.4
  eco1_hxe #(
    .NUM_CMUL (NUM_CMUL)
  ) u_release (
    .core_clk     (core_clk),
    .apb_clk      (apb_clk),
    .core_rst_n   (core_rst_n),
    .apb_rst_n    (apb_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (release_outputs[422:406]),
    .sp_in_valid  (sp_in_valid),
    .sp_in_ready  (release_outputs[405]),
    .sp_in_data   (sp_in_data),
    .sp_out_valid (release_outputs[404]),
    .sp_out_ready (sp_out_ready),
    .sp_out_data  (release_outputs[403:180]),
    .dem_valid    (dem_valid),
    .dem_ready    (release_outputs[179]),
    .dem_face     (dem_face),
    .dem_site     (dem_site),
    .tx_valid     (release_outputs[178:171]),
    .tx_data      (release_outputs[170:43]),
    .tx_credit    (tx_credit),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .rx_credit    (release_outputs[42:35]),
    .ld_valid     (ld_valid),
    .ld_ready     (release_outputs[34]),
    .ld_data      (ld_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (release_outputs[33:2]),
    .apb_pready   (release_outputs[1]),
    .apb_pslverr  (release_outputs[0])
  );

  // POWER-RECOVERED LEVEL
  lp_hxe #(
    .NUM_CMUL (NUM_CMUL)
  ) u_level (
    .core_clk     (core_clk),
    .apb_clk      (apb_clk),
    .core_rst_n   (core_rst_n),
    .apb_rst_n    (apb_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (level_outputs[422:406]),
    .sp_in_valid  (sp_in_valid),
    .sp_in_ready  (level_outputs[405]),
    .sp_in_data   (sp_in_data),
    .sp_out_valid (level_outputs[404]),
    .sp_out_ready (sp_out_ready),
    .sp_out_data  (level_outputs[403:180]),
    .dem_valid    (dem_valid),
    .dem_ready    (level_outputs[179]),
    .dem_face     (dem_face),
    .dem_site     (dem_site),
    .tx_valid     (level_outputs[178:171]),
    .tx_data      (level_outputs[170:43]),
    .tx_credit    (tx_credit),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .rx_credit    (level_outputs[42:35]),
    .ld_valid     (ld_valid),
    .ld_ready     (level_outputs[34]),
    .ld_data      (ld_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (level_outputs[33:2]),
    .apb_pready   (level_outputs[1]),
    .apb_pslverr  (level_outputs[0])
  );

  // SAMPLING
  // Every port is taken as it stands just before each edge of either clock, so that inputs driven on the
  // edge itself cannot race the comparison.
  clocking core_sample @(posedge core_clk);
    input release_outputs, level_outputs, core_rst_n;
  endclocking

  clocking apb_sample @(posedge apb_clk);
    input release_outputs, level_outputs, apb_rst_n;
  endclocking

  longint core_cycles = 0;
  longint apb_cycles = 0;
  int     core_resets = 0;
  int     apb_resets = 0;
  logic   core_reset_last = 1'b1;
  logic   apb_reset_last = 1'b1;
  bit     failed = 1'b0;

  // COMPARISON
  // An unknown bit on one side only is a difference, so the compare is on all four states.
  task automatic compare(string clock, longint cycle, logic [OUTPUT_BITS-1:0] release_value,
                         logic [OUTPUT_BITS-1:0] level_value);
    int top_bit;
    if (failed || release_value === level_value) begin
      return;
    end
    top_bit = OUTPUT_BITS - 1;
    for (int port = 0; port < PORTS; port++) begin
      logic [223:0] release_port;
      logic [223:0] level_port;
      release_port = '0;
      level_port = '0;
      for (int offset = 0; offset < PORT_WIDTH[port]; offset++) begin
        release_port[offset] = release_value[top_bit - PORT_WIDTH[port] + 1 + offset];
        level_port[offset] = level_value[top_bit - PORT_WIDTH[port] + 1 + offset];
      end
      if (release_port !== level_port) begin
        int first_bit;
        first_bit = 0;
        while (release_port[first_bit] === level_port[first_bit]) begin
          first_bit++;
        end
        failed = 1'b1;
        $display("LOCKSTEP FAIL: %s differs from bit %0d at %s cycle %0d (%0.3f ns): release 1.4 %0h, level %0h",
                 PORT_NAME[port], first_bit, clock, cycle, $realtime, release_port, level_port);
        break;
      end
      top_bit -= PORT_WIDTH[port];
    end
    $error("release 1.4 and the power-recovered level differ at their ports");
    $finish;
  endtask

  always @(core_sample) begin
    core_cycles++;
    if (core_reset_last === 1'b1 && core_sample.core_rst_n === 1'b0) begin
      core_resets++;
    end
    core_reset_last = core_sample.core_rst_n;
    compare("core_clk", core_cycles, core_sample.release_outputs, core_sample.level_outputs);
  end

  always @(apb_sample) begin
    apb_cycles++;
    if (apb_reset_last === 1'b1 && apb_sample.apb_rst_n === 1'b0) begin
      apb_resets++;
    end
    apb_reset_last = apb_sample.apb_rst_n;
    compare("apb_clk", apb_cycles, apb_sample.release_outputs, apb_sample.level_outputs);
  end

  // SUMMARY
  // Resets are counted at the ports from their first low edge, so the one at time 0 counts too.
  final begin
    if (!failed) begin
      $display("LOCKSTEP PASS: %0d core_clk and %0d apb_clk cycles compared on %0d output ports, %0d core resets, %0d APB resets",
               core_cycles, apb_cycles, PORTS, core_resets, apb_resets);
    end
  end

endmodule
