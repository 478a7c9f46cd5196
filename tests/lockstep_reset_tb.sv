`timescale 1ns/1ps

module lockstep_reset_tb;

  localparam real CORE_PERIOD_NS = 0.88889;
  localparam real APB_PERIOD_NS = 5.0;
  localparam real APB_PHASE_NS = 1.37;       // apb_clk's first edge, off the core clock's grid

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] FACE_EN = 12'h004;
  localparam logic [11:0] CREDIT_LIMIT = 12'h008;
  localparam logic [11:0] STATUS = 12'h010;

  // SWEEPS
  // Each iteration sends two spinors to a reference link, then one to every other link, and resets one domain.
  // A core reset is asserted 4 to 44 cycles after the last beat of the first spinor, which spans the
  // reference link's row loads and both of its packets. An APB reset is asserted on a fixed apb_clk edge, 0 to
  // 36 cycles after the traffic starts. Resets of one cycle lie below the interface's minimum of four. They are
  // kept because a gate that misses only the cycle after a reset shows nowhere else.
  localparam int FIRST_OFFSET = 4;
  localparam int LAST_OFFSET = 44;
  localparam int FIRST_ADVANCE = 0;
  localparam int LAST_ADVANCE = 36;
  localparam int APB_PASSES = 2;                       // the core sees the APB reset two to six cycles apart
  localparam int APB_RESET_EDGE = 10;                  // apb_clk falling edges from the start of an iteration
  localparam int CORE_RESET_LENGTHS [2] = '{1, 5};     // core_clk cycles
  localparam int APB_RESET_LENGTHS [2] = '{1, 4};      // apb_clk cycles
  localparam int POSITIONS = 17;                        // the row load before word 0, then words 0 to 15
  localparam int QUIET_CYCLES = 40;
  localparam int QUIET_LIMIT = 4000;
  localparam int LOAD_BEATS = 1280;

  // PORTS
  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic [16:0]  scan_out;
  logic         sp_in_valid = 1'b0;
  logic         sp_in_ready;
  logic [223:0] sp_in_data = '0;
  logic         sp_out_valid;
  logic         sp_out_ready = 1'b0;
  logic [223:0] sp_out_data;
  logic         dem_valid = 1'b0;
  logic         dem_ready;
  logic [2:0]   dem_face = '0;
  logic [7:0]   dem_site = '0;
  logic [7:0]   tx_valid;
  logic [127:0] tx_data;
  logic [7:0]   tx_credit = '0;
  logic [7:0]   rx_valid = '0;
  logic [127:0] rx_data = '0;
  logic [7:0]   rx_credit;
  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [63:0]  ld_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // LOCKSTEP PAIR
  hxe dut (
    .core_clk     (core_clk),
    .apb_clk      (apb_clk),
    .core_rst_n   (core_rst_n),
    .apb_rst_n    (apb_rst_n),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .sp_in_valid  (sp_in_valid),
    .sp_in_ready  (sp_in_ready),
    .sp_in_data   (sp_in_data),
    .sp_out_valid (sp_out_valid),
    .sp_out_ready (sp_out_ready),
    .sp_out_data  (sp_out_data),
    .dem_valid    (dem_valid),
    .dem_ready    (dem_ready),
    .dem_face     (dem_face),
    .dem_site     (dem_site),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data),
    .tx_credit    (tx_credit),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .rx_credit    (rx_credit),
    .ld_valid     (ld_valid),
    .ld_ready     (ld_ready),
    .ld_data      (ld_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  // CLOCKS
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2) apb_clk = ~apb_clk;
  end

  // Inputs are driven on falling edges, and outputs are taken as they stood before the rising edge.
  clocking core_sample @(posedge core_clk);
    input sp_in_ready, sp_out_valid, dem_ready, tx_valid, rx_credit, ld_ready;
  endclocking

  clocking apb_sample @(posedge apb_clk);
    input apb_pready, apb_pslverr;
  endclocking

  // BENCH STATE
  typedef struct {
    logic [223:0] beat [2];
  } spinor_t;

  typedef struct {
    logic [2:0] face;
    logic [7:0] site;
  } demand_t;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  longint       cycle = 0;
  int           errors = 0;

  spinor_t      send_queue [$];
  int           send_beat = 0;
  int           spinors_sent = 0;
  demand_t      demand_queue [$];
  int           demands_taken = 0;
  int           answer_beats = 0;
  logic [255:0] receive_queue [8][$];
  int           receive_word [8];
  int           receive_credits [8];
  int           transmit_words [8];
  longint       credit_due [8][$];
  int           packets_seen = 0;
  logic [63:0]  load_beats [LOAD_BEATS];
  int           load_next = 0;
  int           load_left = 0;
  int           load_taken = 0;

  int           core_reset_request = 0;
  bit           core_in_reset = 1'b0;
  bit           core_offer_request = 1'b0;
  int           apb_reset_request = 0;
  bit           apb_in_reset = 1'b0;
  bit           apb_offer_request = 1'b0;
  bit           stalls = 1'b0;           // random stalls of sp_out_ready and of receive words
  int           reset_tail = 0;          // edges whose transfers the retimed core reset may still discard
  int           core_resets_done = 0;
  int           apb_resets_done = 0;
  int           first_cycle_accesses = 0;

  apb_request_t apb_queue [$];
  int           apb_state = 0;           // 0 idle, 1 setup, 2 access
  int           apb_done = 0;
  int           apb_edges = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0d at cycle %0d: %s", errors, cycle, message);
  endfunction

  task automatic stop_failed();
    $display("BENCH FAIL");
    $error("lockstep reset test failed");
    $finish;
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // STIMULUS
  function automatic void queue_spinor(logic [2:0] face);
    spinor_t spinor;
    logic [7:0] site;
    site = 8'($urandom);
    spinor.beat[0] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    spinor.beat[1] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    spinor.beat[0][223:192] = {16'd0, site, 5'd0, face};
    spinor.beat[1][223:192] = {2'b00, 7'($urandom), 23'($urandom)};   // a finite scale
    send_queue.push_back(spinor);
  endfunction

  // Two packets of one receive set with different tags (fs[5] differs), demanded in the opposite order, so
  // the first demand misses unless the second packet is already in.
  function automatic void queue_receive_pair(int link);
    logic [7:0]   site [2];
    logic [255:0] packet;
    logic [1:0]   mu;
    mu = 2'(link >> 1);
    site[0] = 8'($urandom);
    site[1] = site[0] ^ (mu == 2'd3 ? 8'h20 : 8'h80);
    for (int k = 0; k < 2; k++) begin
      packet = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      packet[255:224] = {20'd0, 1'b0, site[k], 3'(link ^ 1)};
      receive_queue[link].push_back(packet);
    end
    demand_queue.push_back('{face: 3'(link), site: site[1]});
    demand_queue.push_back('{face: 3'(link), site: site[0]});
  endfunction

  // CORE-SIDE DRIVER
  // One process drives every core input, so a reset and the accesses that follow it cannot race.
  task automatic enter_link_reset();
    demands_taken = 0;
    answer_beats = 0;
    for (int n = 0; n < 8; n++) begin
      receive_word[n] = 0;
      receive_credits[n] = 0;
      transmit_words[n] = 0;
      credit_due[n].delete();
    end
  endtask

  task automatic enter_core_reset();
    send_queue.delete();
    send_beat = 0;
    demand_queue.delete();
    for (int n = 0; n < 8; n++) begin
      receive_queue[n].delete();
    end
    load_next = 0;
    load_left = 0;
    enter_link_reset();
    sp_in_valid = 1'b0;
    dem_valid = 1'b0;
    sp_out_ready = 1'b0;
    tx_credit = '0;
    rx_valid = '0;
    ld_valid = 1'b0;
  endtask

  // An access on every core port in the first cycle after a reset ends. A transfer already offered stays as
  // it is. After a core reset the credit pulses find nothing outstanding, and the receive words come before
  // the deframers have given a credit; the logic behind those ports is still in reset and must ignore them.
  task automatic offer_first_cycle(bit after_core_reset);
    if (send_queue.size() == 0) begin
      queue_spinor(3'($urandom));
    end
    sp_in_valid = 1'b1;
    sp_in_data = send_queue[0].beat[send_beat];
    if (demand_queue.size() == 0) begin
      queue_receive_pair($urandom_range(7));
    end
    dem_valid = 1'b1;
    dem_face = demand_queue[0].face;
    dem_site = demand_queue[0].site;
    if (load_left == 0) begin
      load_left = 5;
    end
    ld_valid = 1'b1;
    ld_data = load_beats[load_next];
    sp_out_ready = 1'b1;
    if (after_core_reset) begin
      tx_credit = 8'hff;
      rx_valid = 8'hff;
      rx_data = {$urandom, $urandom, $urandom, $urandom};
    end
    first_cycle_accesses++;
  endtask

  // The core reset reaches the logic two cycles after the port, so after a reset shorter than that a transfer
  // can still be taken just before the logic resets and loses it. Handshakes and link credits of the two
  // edges after the port reset ends are therefore not counted.
  always @(negedge core_clk) begin
    bit release_now;
    release_now = 1'b0;

    if (reset_tail > 0) begin
      enter_link_reset();
      reset_tail--;
    end else begin
      handshakes();
    end

    // resets
    if (core_reset_request > 0) begin
      core_rst_n = 1'b0;
      core_reset_request--;
      if (!core_in_reset) begin
        core_resets_done++;
      end
      core_in_reset = 1'b1;
      enter_core_reset();
    end else if (core_in_reset) begin
      core_rst_n = 1'b1;
      core_in_reset = 1'b0;
      reset_tail = 2;
      apb_offer_request = 1'b1;
      release_now = 1'b1;
    end

    if (!core_in_reset) begin
      if (reset_tail == 0) begin
        link_layers();
      end else begin
        tx_credit = '0;
        rx_valid = '0;
      end

      // west and north sources keep a transfer offered until it is taken
      sp_in_valid = send_queue.size() > 0;
      if (sp_in_valid) begin
        sp_in_data = send_queue[0].beat[send_beat];
      end
      dem_valid = demand_queue.size() > 0;
      if (dem_valid) begin
        dem_face = demand_queue[0].face;
        dem_site = demand_queue[0].site;
      end
      ld_valid = load_left > 0;
      ld_data = load_beats[load_next];
      sp_out_ready = !stalls || $urandom_range(99) < 75;

      if (release_now || core_offer_request) begin
        offer_first_cycle(release_now);
        core_offer_request = 1'b0;
      end
    end
  end

  task automatic handshakes();
    if (sp_in_valid && core_sample.sp_in_ready === 1'b1) begin
      if (send_beat == 1) begin
        void'(send_queue.pop_front());
        spinors_sent++;
      end
      send_beat = 1 - send_beat;
    end
    if (dem_valid && core_sample.dem_ready === 1'b1) begin
      void'(demand_queue.pop_front());
      demands_taken++;
    end
    if (sp_out_ready && core_sample.sp_out_valid === 1'b1) begin
      answer_beats++;
    end
    if (ld_valid && core_sample.ld_ready === 1'b1) begin
      load_next = (load_next + 1) % LOAD_BEATS;
      load_left--;
      load_taken++;
    end
  endtask

  task automatic link_layers();
    // transmit: a credit for each whole packet, one to six cycles after its last word; a packet cut short
    // by a reset gets none
    tx_credit = '0;
    for (int n = 0; n < 8; n++) begin
      if (core_sample.tx_valid[n] === 1'b1) begin
        transmit_words[n]++;
        if (transmit_words[n] == 16) begin
          transmit_words[n] = 0;
          packets_seen++;
          credit_due[n].push_back(cycle + $urandom_range(1, 6));
        end
      end else begin
        transmit_words[n] = 0;
      end
      if (credit_due[n].size() > 0 && credit_due[n][0] <= cycle) begin
        void'(credit_due[n].pop_front());
        tx_credit[n] = 1'b1;
      end
    end

    // receive: a packet starts only on a credit, and its words may pause
    rx_valid = '0;
    for (int n = 0; n < 8; n++) begin
      if (core_sample.rx_credit[n] === 1'b1) begin
        receive_credits[n]++;
      end
      if (receive_queue[n].size() > 0 && (receive_word[n] > 0 || receive_credits[n] > 0) &&
          (!stalls || $urandom_range(99) < 90)) begin
        if (receive_word[n] == 0) begin
          receive_credits[n]--;
        end
        rx_valid[n] = 1'b1;
        rx_data[16 * n +: 16] = receive_queue[n][0][16 * receive_word[n] +: 16];
        receive_word[n]++;
        if (receive_word[n] == 16) begin
          receive_word[n] = 0;
          void'(receive_queue[n].pop_front());
        end
      end
    end
  endtask

  // APB MASTER
  always @(negedge apb_clk) begin
    bit start;
    start = 1'b0;
    apb_edges++;
    if (apb_state == 2 && apb_sample.apb_pready === 1'b1) begin
      if (apb_sample.apb_pslverr === 1'b1) begin
        fail($sformatf("APB access of %03h ended with pslverr", apb_paddr));
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_state = 0;
      apb_done++;
    end else if (apb_state == 1) begin
      apb_penable = 1'b1;
      apb_state = 2;
    end

    if (apb_reset_request > 0) begin
      if (apb_state != 0) begin
        fail("APB reset asserted during a transfer");
      end
      apb_rst_n = 1'b0;
      apb_reset_request--;
      if (!apb_in_reset) begin
        apb_resets_done++;
      end
      apb_in_reset = 1'b1;
    end else if (apb_in_reset) begin
      apb_rst_n = 1'b1;
      apb_in_reset = 1'b0;
      core_offer_request = 1'b1;
      start = 1'b1;
    end else if (apb_offer_request) begin
      apb_offer_request = 1'b0;
      if (apb_state == 0) begin
        apb_queue.push_front('{write: 1'b0, address: STATUS, data: 32'd0});
        start = 1'b1;
      end else begin
        fail("APB busy in the first cycle after a core reset");
      end
    end else if (apb_state == 0 && apb_queue.size() > 0) begin
      start = 1'b1;
    end

    if (start && apb_queue.size() > 0) begin
      apb_request_t request;
      request = apb_queue.pop_front();
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request.write;
      apb_paddr = request.address;
      apb_pwdata = request.write ? request.data : 32'($urandom);
      apb_state = 1;
    end
  end

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    int done;
    done = apb_done;
    apb_queue.push_back('{write: 1'b1, address: address, data: data});
    while (apb_done == done) begin
      @(posedge core_clk);
    end
  endtask

  // RESET POSITIONS
  // At the first edge on which the reset reaches the logic, the word that the reference link is sending, or
  // its row load when the link is still idle. For the APB reset this is the edge on which the core sees it.
  int reference_link = 0;
  int reset_kind = -1;                         // 0, 1: core reset lengths; 2, 3: APB reset lengths
  int position_hits [4][POSITIONS];
  int position_words_left [4][POSITIONS];
  int other_hits [4];
  int word_index [8];
  logic core_reset_seen = 1'b1;
  logic apb_reset_seen = 1'b1;

  always @(negedge core_clk) begin
    logic core_reset_now;
    logic apb_reset_now;
    bit   hit;
    int   position;
    core_reset_now = dut.u_release.rst_n;
    apb_reset_now = dut.u_release.u_apb_regs.apb_side_core_rst_n;
    hit = reset_kind >= 0 && ((reset_kind < 2 && core_reset_seen === 1'b1 && core_reset_now === 1'b0) ||
                              (reset_kind >= 2 && apb_reset_seen === 1'b1 && apb_reset_now === 1'b0));
    core_reset_seen = core_reset_now;
    apb_reset_seen = apb_reset_now;
    if (hit) begin
      if (tx_valid[reference_link] === 1'b1) begin
        position = word_index[reference_link] + 1;
      end else if (dut.u_release.u_tx_frame.load_row[reference_link] === 1'b1) begin
        position = 0;
      end else begin
        position = -1;
      end
      if (position >= 0) begin
        position_hits[reset_kind][position]++;
        position_words_left[reset_kind][position] = dut.u_release.u_tx_frame.words_left[reference_link];
      end else begin
        other_hits[reset_kind]++;
      end
    end
    for (int n = 0; n < 8; n++) begin
      word_index[n] = tx_valid[n] === 1'b1 ? (word_index[n] + 1) % 16 : 0;
    end
  end

  // SEQUENCE
  task automatic wait_quiet();
    int quiet;
    int waited;
    bit idle;
    quiet = 0;
    waited = 0;
    stalls = 1'b0;
    while (quiet < QUIET_CYCLES) begin
      @(posedge core_clk);
      waited++;
      idle = send_queue.size() == 0 && demand_queue.size() == 0 && load_left == 0 &&
             answer_beats == 2 * demands_taken && tx_valid === 8'd0 && apb_state == 0 && apb_queue.size() == 0 &&
             sp_in_ready === 1'b1 && reset_tail == 0 && !core_in_reset;
      for (int n = 0; n < 8; n++) begin
        if (receive_queue[n].size() > 0 || credit_due[n].size() > 0) begin
          idle = 1'b0;
        end
      end
      quiet = idle ? quiet + 1 : 0;
      if (waited > QUIET_LIMIT) begin
        fail($sformatf("traffic did not drain: %0d spinors, %0d demands, %0d load beats left, %0d of %0d answers, sp_in_ready %b, APB state %0d",
                       send_queue.size(), demand_queue.size(), load_left, answer_beats / 2, demands_taken, sp_in_ready,
                       apb_state));
        stop_failed();
      end
    end
    stalls = 1'b1;
  endtask

  task automatic queue_traffic(int link);
    reference_link = link;
    queue_spinor(3'(link));
    queue_spinor(3'(link));
    for (int n = 1; n < 8; n++) begin
      queue_spinor(3'((link + n) % 8));
    end
    queue_receive_pair((link + 3) % 8);
    queue_receive_pair((link + 6) % 8);
    load_left += 10;
  endtask

  task automatic core_reset_iteration(int kind, int offset, int link);
    int sent_before;
    wait_quiet();
    reset_kind = kind;
    sent_before = spinors_sent;
    queue_traffic(link);
    while (spinors_sent == sent_before) begin
      @(posedge core_clk);
    end
    repeat (offset) @(posedge core_clk);
    core_reset_request = CORE_RESET_LENGTHS[kind];
  endtask

  // The APB reset reaches the core through two synchronisers, so the traffic is placed against a fixed apb_clk
  // edge instead: it starts advance cycles before the edge that asserts the reset.
  task automatic apb_reset_iteration(int kind, int advance, int link);
    int edge_count;
    wait_quiet();
    reset_kind = kind;
    edge_count = apb_edges;
    while (apb_edges == edge_count) begin
      @(posedge core_clk);
    end
    repeat (APB_RESET_EDGE * APB_PERIOD_NS / CORE_PERIOD_NS - advance) @(posedge core_clk);
    queue_traffic(link);
    while (apb_edges < edge_count + APB_RESET_EDGE) begin
      @(posedge core_clk);
    end
    apb_queue.push_back('{write: 1'b1, address: CTRL, data: 32'h00000001});
    apb_reset_request = APB_RESET_LENGTHS[kind - 2];

    // A write in the first cycle after an APB reset of one cycle ends before the retimed reset reaches the
    // registers, which then lose it, so software writes CTRL once more.
    while (apb_reset_request > 0 || apb_in_reset || apb_queue.size() > 0 || apb_state != 0) begin
      @(posedge core_clk);
    end
    repeat (8) @(posedge apb_clk);
    apb_write(CTRL, 32'h00000001);
  endtask

  initial begin
    int iteration;
    bit complete;
    for (int beat = 0; beat < LOAD_BEATS; beat++) begin
      load_beats[beat] = {$urandom, $urandom};
    end

    // START
    repeat (6) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    apb_write(FACE_EN, 32'h000000ff);
    apb_write(CREDIT_LIMIT, 32'h22222222);
    apb_write(CTRL, 32'h00000001);
    load_left = LOAD_BEATS;
    while (load_left > 0) begin
      @(posedge core_clk);
    end
    $display("link store loaded at cycle %0d", cycle);

    // CORE RESETS
    iteration = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        core_reset_iteration(kind, offset, iteration % 8);
        iteration++;
      end
    end

    // APB RESETS
    for (int kind = 2; kind < 4; kind++) begin
      for (int pass = 0; pass < APB_PASSES; pass++) begin
        for (int advance = FIRST_ADVANCE; advance <= LAST_ADVANCE; advance++) begin
          apb_reset_iteration(kind, advance, iteration % 8);
          iteration++;
        end
      end
    end
    wait_quiet();
    reset_kind = -1;

    // COVERAGE
    $display("reset positions on the reference link (row load, words 0 to 15: resets, words_left at the reset)");
    complete = 1'b1;
    for (int kind = 0; kind < 4; kind++) begin
      string line;
      line = $sformatf("%s reset of %0d %s:", kind < 2 ? "core" : "APB ",
                       kind < 2 ? CORE_RESET_LENGTHS[kind] : APB_RESET_LENGTHS[kind - 2],
                       kind < 2 ? "core_clk cycles" : "apb_clk cycles ");
      for (int position = 0; position < POSITIONS; position++) begin
        line = {line, $sformatf(" %0d/%0d", position_hits[kind][position], position_words_left[kind][position])};
        if (position_hits[kind][position] == 0) begin
          complete = 1'b0;
        end
      end
      $display("%s, %0d outside a packet", line, other_hits[kind]);
    end
    if (!complete) begin
      fail("a reset position of the framer's row was not reached");
    end
    if (packets_seen == 0 || spinors_sent == 0 || load_taken < LOAD_BEATS) begin
      fail("no traffic");
    end
    $display("%0d core resets, %0d APB resets, %0d first-cycle accesses, %0d spinors sent, %0d packets on the links, %0d cycles",
             core_resets_done, apb_resets_done, first_cycle_accesses, spinors_sent, packets_seen, cycle);
    if (errors != 0) begin
      stop_failed();
    end
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    while (cycle < 200000) begin
      @(posedge core_clk);
    end
    fail("watchdog");
    stop_failed();
  end

endmodule
