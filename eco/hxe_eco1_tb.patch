diff --git a/tb/hxe_tb.sv b/tb/hxe_tb.sv
index f215b43..cb3e498 100644
--- a/tb/hxe_tb.sv
+++ b/tb/hxe_tb.sv
@@ -45,6 +45,10 @@ module hxe_tb #(
   localparam longint APB_PERIOD_PS = 5000;
   localparam int NO_BEAT_IN_FLIGHT = -100;
 
+  // A backward spinor whose beat 0 is taken this many cycles after the last beat of a load word has its link
+  // fetch in the cycle in which that word first waits for the store.
+  localparam int FETCH_AFTER_WORD = 0;
+
   // The ports do not show K, and the bench may not pass a parameter to the design. NUM_CMUL therefore
   // defaults to the design's own default, and a build at another size sets both (make bench-size).
   localparam real PREMUL_INTERVAL_LIMIT = 18.0 / NUM_CMUL;
@@ -189,6 +193,13 @@ module hxe_tb #(
     logic [63:0] data;
   } load_sample_t;
 
+  typedef struct {
+    longint at_cycle;
+    logic [7:0] address;
+    int beat;
+    bit ready;                              // ld_ready in the cycle before the edge
+  } load_state_t;
+
   // RUN SETTINGS
   string test_name;
   int seed;
@@ -304,6 +315,12 @@ module hxe_tb #(
   longint apb_end_ps;
   bit link_watch;
   bit link_seen [256];
+  bit load_complete_model;                  // the word of address 255 finished since the last clear
+  bit load_log_active;
+  load_state_t load_log [$];
+  int read_sample_offset;                   // cycles from a placed read's first core_clk edge to its sample
+  bit restart_fetch;
+  string restart_outcome;
 
   // Drive values, applied at the falling edge.
   logic next_sp_in_valid;
@@ -472,6 +489,7 @@ module hxe_tb #(
     load_queue.delete();
     load_beat = 0;
     load_address = 8'd0;
+    load_complete_model = 1'b0;
     next_rx_valid = 8'd0;
     next_tx_credit = 8'd0;
     next_ld_valid = 1'b0;
@@ -849,6 +867,8 @@ module hxe_tb #(
       void'(link_history[load_address].pop_front());
     if (at_ps == inflight_taken_ps)
       inflight_word_address = int'(load_address);
+    if (load_address == 8'd255)
+      load_complete_model = 1'b1;
     load_address++;
     load_beat = 0;
     load_completed_ps = at_ps;
@@ -906,6 +926,7 @@ module hxe_tb #(
       if (clear_ps >= 0 && sample.at_ps == clear_ps) begin
         load_beat = 0;
         load_address = 8'd0;
+        load_complete_model = 1'b0;
         continue;
       end
       if (sample.taken)
@@ -947,6 +968,9 @@ module hxe_tb #(
       else if (taken_ps > clear_ps) begin
         outcome = "taken with ld_ready low";
         fail("beat in flight taken in the cycle after the clear");
+      end else if (inflight_word_address >= 0 && restart_fetch && taken_ps == clear_ps - period) begin
+        outcome = "finished its word, discarded behind a fetch";
+        void'(link_history[inflight_word_address].pop_back());
       end else if (inflight_word_address >= 0)
         outcome = "finished its word, written at the old address";
       else
@@ -963,6 +987,7 @@ module hxe_tb #(
     end else begin
       outcome = "source idle";
     end
+    restart_outcome = outcome;
     if (restart_outcomes.exists(outcome))
       restart_outcomes[outcome]++;
     else
@@ -1010,6 +1035,14 @@ module hxe_tb #(
         load_resume_ps = -1;
       end
     end
+    if (load_log_active) begin
+      load_state_t state;
+      state.at_cycle = cycle;
+      state.address = load_address;
+      state.beat = load_beat;
+      state.ready = ld_ready;
+      load_log.push_back(state);
+    end
     if (ld_valid && !taken)
       return;
     if (load_queue.size() > 0 && now + core_period_ps / 2 >= load_offer_ps && !chance(load_gap_pct)) begin
@@ -1556,19 +1589,23 @@ module hxe_tb #(
       while (load_queue.size() > 0 || ld_valid)
         core_wait(1);
       core_wait(3);
+      expect_load_position("STATUS before a restart");
     endtask
 
     // The write's setup edge e1 is placed phase_ps before the next core_clk edge by stretching one low phase of
     // apb_clk. A beat in flight is the old load's next beat, driven to meet the inflight_edge-th core_clk edge
     // after e1 at the earliest (0 and below count back from e1). The new load is queued at once and driven
-    // from the first falling edge of core_clk at or after the end of the write.
-    static task automatic restart_load(longint phase_ps, int inflight_edge, bit full, int short_beats);
+    // from the first falling edge of core_clk at or after the end of the write. A backward spinor may have its
+    // beat 0 taken at the fetch_edge-th edge after e1, so that its link fetch holds the store.
+    static task automatic restart_load(longint phase_ps, int inflight_edge, bit full, int short_beats,
+                                       int fetch_edge = NO_BEAT_IN_FLIGHT);
       logic [31:0] rdata;
       bit slverr;
       longint period;
       longint base;
       longint shift;
       longint e1;
+      longint first_edge;
       if (load_queue.size() != 0 || ld_valid)
         fail("restart placed with the load source busy");
       @(posedge apb_clk);
@@ -1584,6 +1621,12 @@ module hxe_tb #(
       restart_first_ps = -1;
       restart_log.delete();
       restart_watch = 1'b1;
+      restart_fetch = (fetch_edge != NO_BEAT_IN_FLIGHT);
+      if (restart_fetch) begin
+        first_edge = cycle + (e1 + (phase_ps == 0 ? period : phase_ps) - core_edge_ps) / period;
+        send_not_before = first_edge + fetch_edge - 2;
+        use_link_word(8'h40);
+      end
       if (inflight_edge != NO_BEAT_IN_FLIGHT) begin
         load_queue.push_back({$urandom, $urandom});
         inflight_active = 1'b1;
@@ -1610,13 +1653,217 @@ module hxe_tb #(
         fail($sformatf("LOAD_CTRL write from %0d to %0d ps, placed from %0d ps", apb_setup_end_ps, apb_end_ps, e1));
       while (restart_watch)
         core_wait(1);
+      if (restart_fetch && beat0_cycle != first_edge + fetch_edge - 1)
+        fail($sformatf("spinor beat 0 taken in cycle %0d, planned for edge %0d after e1 (cycle %0d)", beat0_cycle,
+                       fetch_edge, first_edge + fetch_edge - 1));
+      restart_fetch = 1'b0;
+      send_not_before = 0;
       while (load_queue.size() > 0 || ld_valid)
         core_wait(1);
       core_wait(3);
     endtask
 
     static task automatic expect_load_position(string name);
-      apb_expect(STATUS, {8'd0, load_address, 5'd0, 3'(load_beat), 8'd0}, 32'h00ff0700, name);
+      apb_expect(STATUS, {8'd0, load_address, 5'd0, 3'(load_beat), 4'd0, load_complete_model, 3'd0}, 32'h00ff0708,
+                 name);
+    endtask
+
+    // LOAD COMPLETE
+    // The load is taken to the given address and beat, with random beats, from where it stands.
+    static task automatic load_to(logic [7:0] address, int beat, string name);
+      int count;
+      count = 5 * int'(address - load_address) + beat - load_beat;
+      if (count < 0)
+        count += 5 * 256;
+      repeat (count)
+        load_queue.push_back({$urandom, $urandom});
+      while (load_queue.size() > 0 || ld_valid)
+        core_wait(1);
+      core_wait(3);
+      expect_load_position(name);
+    endtask
+
+    // Reads STATUS while the queued load runs. The flag must read as it stood at the start until a read shows
+    // the address step back towards 0, and 1 from then on.
+    static task automatic watch_load_flag(bit complete_before, string name);
+      logic [31:0] status;
+      logic [7:0] previous;
+      bit wrapped;
+      int reads;
+      previous = load_address;
+      wrapped = 1'b0;
+      reads = 0;
+      while (load_queue.size() > 0 || ld_valid) begin
+        apb_read(STATUS, status);
+        reads++;
+        if (status[23:16] < previous)
+          wrapped = 1'b1;
+        previous = status[23:16];
+        if (status[3] !== (complete_before | wrapped))
+          fail($sformatf("%s: STATUS shows load address %0d beat %0d with load complete %0b, expected %0b", name,
+                         status[23:16], status[10:8], status[3], complete_before | wrapped));
+      end
+      core_wait(3);
+      expect_load_position(name);
+      $display("%s: %0d STATUS reads during the load", name, reads);
+    endtask
+
+    // The setup edge of the next APB transfer is placed half a core_clk period before a core_clk edge, by
+    // stretching one low phase of apb_clk as for a restart. Gives the number of the first core_clk edge after it.
+    static task automatic place_transfer(output longint first_edge, output longint e1);
+      longint period;
+      longint base;
+      longint shift;
+      @(posedge apb_clk);
+      period = core_period_ps;
+      base = now_ps() + APB_PERIOD_PS;
+      shift = (core_edge_ps - period / 2 - base) % period;
+      if (shift < 0)
+        shift += period;
+      e1 = base + shift;
+      apb_shift_ns = real'(shift) / 1000.0;
+      first_edge = cycle + (e1 + period / 2 - core_edge_ps) / period;
+    endtask
+
+    static task automatic placed_status_read(longint e1, output logic [31:0] status);
+      bit slverr;
+      apb_access(1'b0, STATUS, 32'd0, status, slverr, 1'b0, 1'b0, 1'b1);
+      if (slverr)
+        fail("placed STATUS read gave pslverr");
+      if (apb_setup_end_ps != e1)
+        fail($sformatf("placed STATUS read set up at %0d ps, planned for %0d ps", apb_setup_end_ps, e1));
+    endtask
+
+    // Address in the load unit after the logged edge k: a finished word that still waits has not stepped it.
+    static function automatic logic [7:0] logged_address(int k);
+      if (load_log[k].beat == 0 && k + 1 < load_log.size() && !load_log[k + 1].ready)
+        return load_log[k].address - 8'd1;
+      return load_log[k].address;
+    endfunction
+
+    // A placed STATUS read during a steady stream shows the beat and address of exactly one cycle, which gives
+    // the cycle that every placed read samples, counted from the first core_clk edge after its setup edge.
+    static task automatic calibrate_status_read();
+      logic [31:0] status;
+      longint first_edge;
+      longint e1;
+      int hits;
+      if (load_beat != 0 || load_address > 8'd200)
+        fail($sformatf("read calibration started at beat %0d of word %0d", load_beat, load_address));
+      load_gap_pct = 0;
+      for (int a = 0; a < 12; a++)
+        queue_link(random_link());
+      load_log.delete();
+      load_log_active = 1'b1;
+      core_wait(6);
+      place_transfer(first_edge, e1);
+      placed_status_read(e1, status);
+      while (load_queue.size() > 0 || ld_valid)
+        core_wait(1);
+      core_wait(3);
+      load_log_active = 1'b0;
+      hits = 0;
+      for (int k = 0; k < load_log.size(); k++) begin
+        if (logged_address(k) == status[23:16] && load_log[k].beat == int'(status[10:8])) begin
+          hits++;
+          read_sample_offset = int'(load_log[k].at_cycle - first_edge);
+        end
+      end
+      if (hits != 1) begin
+        fail($sformatf("placed STATUS read shows load address %0d beat %0d, which %0d cycles of the stream match",
+                       status[23:16], status[10:8], hits));
+        read_sample_offset = -1;
+      end
+      $display("placed STATUS reads sample the load unit %0d cycles after the first core_clk edge after setup",
+               read_sample_offset);
+    endtask
+
+    // The last beat of the word at the load address is held back, then taken at the edge that puts the sample of
+    // a placed STATUS read offset cycles after it. The read then sees the cycle in which the assembled word waits
+    // (offset 0) or the one after (offset 1). With a fetch, a backward spinor's link fetch holds the store in
+    // the word's first cycle of waiting, so that the word is written one cycle later. More beats follow at once.
+    static task automatic release_last_beat(int offset, bit fetch, int more_beats, bit expect_complete, string name);
+      logic [31:0] status;
+      logic [7:0] address;
+      longint first_edge;
+      longint e1;
+      longint handshake;
+      longint period;
+      int written;
+      int wait_cycles;
+      if (read_sample_offset < 0 || load_beat != 4 || load_queue.size() != 0 || ld_valid) begin
+        fail($sformatf("%s: last beat released at beat %0d with %0d beats queued, read offset %0d", name, load_beat,
+                       load_queue.size(), read_sample_offset));
+        return;
+      end
+      address = load_address;
+
+      // HELD BEAT AND PLACED READ
+      load_offer_ps = now_ps() + 1000000;
+      repeat (1 + more_beats)
+        load_queue.push_back({$urandom, $urandom});
+      load_log.delete();
+      load_log_active = 1'b1;
+      place_transfer(first_edge, e1);
+      handshake = first_edge + read_sample_offset - offset;
+      if (handshake <= cycle + 1)
+        fail($sformatf("%s: placed read samples too soon for the held beat", name));
+      period = core_period_ps;
+      load_offer_ps = core_edge_ps + (handshake - cycle) * period - period - period / 2 + 1;
+      if (fetch) begin
+        send_not_before = handshake + FETCH_AFTER_WORD - 1;
+        use_link_word(8'h40);
+      end
+      placed_status_read(e1, status);
+      while (load_queue.size() > 0 || ld_valid)
+        core_wait(1);
+      core_wait(3);
+      load_log_active = 1'b0;
+      send_not_before = 0;
+
+      // PLACEMENT
+      wait_cycles = 0;
+      foreach (load_log[k]) begin
+        if (load_log[k].at_cycle == handshake && (load_log[k].beat != 0 || load_log[k].address != address + 8'd1))
+          fail($sformatf("%s: held beat not taken in the planned cycle %0d", name, handshake));
+        if (load_log[k].at_cycle > handshake && load_log[k].at_cycle <= handshake + 3 && !load_log[k].ready)
+          wait_cycles++;
+      end
+      if (fetch && beat0_cycle != handshake + FETCH_AFTER_WORD)
+        fail($sformatf("%s: spinor beat 0 taken in cycle %0d, planned for %0d", name, beat0_cycle,
+                       handshake + FETCH_AFTER_WORD));
+      if (wait_cycles != (fetch ? 2 : 1))
+        fail($sformatf("%s: the word of address %0d waited %0d cycles for its write, expected %0d", name, address,
+                       wait_cycles, fetch ? 2 : 1));
+
+      // SAMPLE
+      written = (offset == 1 && !fetch) ? 1 : 0;
+      if (status[23:16] != address + 8'(written) || status[10:8] != 3'd0 || status[3] != expect_complete)
+        fail({$sformatf("%s: %0d cycles after the last beat of address %0d, STATUS shows address %0d beat %0d", name,
+                        offset, address, status[23:16], status[10:8]),
+              $sformatf(" load complete %0b, expected address %0d beat 0 load complete %0b", status[3],
+                        address + 8'(written), expect_complete)});
+      $display("%s: STATUS %0d cycles after the last beat of address %0d shows address %0d, load complete %0b", name,
+               offset, address, status[23:16], status[3]);
+    endtask
+
+    // The last beat of address 255 is taken at c0 + 2T, so that the assembled word waits at the restart's clear.
+    // It is written at its old address where no fetch holds the store in that cycle and discarded otherwise,
+    // and the flag reads 0 after the clear either way.
+    static task automatic restart_at_last_write(bit fetch);
+      string expected;
+      load_to(8'd255, 4, "STATUS before a restart that meets the write of address 255");
+      restart_load(core_period_ps * 3 / 12, 3, 1'b0, 12, fetch ? 3 + FETCH_AFTER_WORD : NO_BEAT_IN_FLIGHT);
+      if (fetch)
+        expected = "finished its word, discarded behind a fetch";
+      else
+        expected = "finished its word, written at the old address";
+      if (restart_outcome != expected || inflight_word_address != 255)
+        fail($sformatf("restart meeting the write of address 255: %s, word %0d", restart_outcome,
+                       inflight_word_address));
+      expect_load_position("STATUS after a restart that met the write of address 255");
+      use_link_word(8'd255);
+      wait_quiet(2000);
     endtask
 
     // One backward spinor whose link is at this address, with its demand.
@@ -2182,10 +2429,13 @@ module hxe_tb #(
       bit pending_seen;
       longint period;
       start(32'h22222222, 1'b0, 1'b0);
+      core_wait(3);
+      expect_load_position("STATUS after the first whole load");
       load_gap_pct = 20;
       queue_sweep(1'b0, 8'hff, 1'b0, 1, 1'b0);
       core_wait(100);
       load_all(1'b0, 1'b0);
+      watch_load_flag(1'b1, "second load without a restart");
       wait_quiet(20000);
 
       // RESTART
@@ -2195,19 +2445,24 @@ module hxe_tb #(
         load_queue.push_back({$urandom, $urandom});
       while (load_queue.size() > 0 || ld_valid)
         core_wait(1);
-      apb_expect(STATUS, {8'd0, 8'd37, 5'd0, 3'd2, 8'd0}, 32'h00ff0700, "STATUS load position");
+      apb_expect(STATUS, {8'd0, 8'd37, 5'd0, 3'd2, 8'd8}, 32'h00ff0708, "STATUS load position");
       change_parity(1'b1, pending_seen);
       queue_sweep(1'b1, 8'hff, 1'b0, 1, 1'b0);
       apb_write(LOAD_CTRL, 32'd1);
-      do
+      do begin
         apb_read(STATUS, status);
-      while (status[23:16] != 8'd0 || status[10:8] != 3'd0);
+        if (status[3] != (status[23:16] != 8'd0))
+          fail($sformatf("STATUS across a restart shows load address %0d with load complete %0b", status[23:16],
+                         status[3]));
+      end while (status[23:16] != 8'd0 || status[10:8] != 3'd0);
       apb_expect(LOAD_CTRL, 32'd0, 32'h00000001, "LOAD_CTRL");
       load_beat = 0;
       load_address = 8'd0;
+      load_complete_model = 1'b0;
       load_all(1'b0, 1'b0);
+      watch_load_flag(1'b0, "whole load after a restart");
       wait_quiet(20000);
-      apb_expect(STATUS, 32'd0, 32'h00ff0700, "STATUS after full load");
+      apb_expect(STATUS, 32'd8, 32'h00ff0708, "STATUS after full load");
       change_parity(1'b0, pending_seen);
       queue_sweep(1'b0, 8'hff, 1'b0, 2, 1'b0);
       wait_quiet(20000);
@@ -2237,6 +2492,24 @@ module hxe_tb #(
       restart_short(period * 11 / 12, 2, 3);
       restart_short(0, 4, 4);
 
+      // LOAD COMPLETE THROUGH A WHOLE LOAD
+      // From a restart the flag reads 0 up to the write of address 255 and 1 from that write on. The word of
+      // address 254 is written with no fetch pending and that of address 255 behind a fetch, and placed reads
+      // sample the cycle after each word is assembled.
+      restart_load(period / 2, NO_BEAT_IN_FLIGHT, 1'b0, 0);
+      expect_load_position("STATUS after a restart");
+      calibrate_status_read();
+      load_to(8'd254, 4, "STATUS before the write of address 254");
+      release_last_beat(1, 1'b0, 4, 1'b0, "write of address 254");
+      expect_load_position("STATUS before the write of address 255");
+      release_last_beat(1, 1'b1, 5, 1'b0, "write of address 255 behind a fetch");
+      expect_load_position("STATUS after the write of address 255");
+      wait_quiet(2000);
+
+      // RESTART MEETING THE WRITE OF ADDRESS 255
+      restart_at_last_write(1'b0);
+      restart_at_last_write(1'b1);
+
       $display("load restarts: %0d, clear from %0.3f T to %0.3f T after e1", restart_count, restart_clear_earliest,
                restart_clear_latest);
       foreach (restart_outcomes[name])
@@ -2334,7 +2607,11 @@ module hxe_tb #(
     static task automatic test_reset_core();
       logic [255:0] packet;
       logic [31:0] status;
+      bit read_across_done;
+      int polls;
       start(32'h33333333, 1'b0, 1'b0);
+      core_wait(3);
+      expect_load_position("STATUS after a whole load");
       credit_delay_max = 4;
       for (int n = 0; n < 8; n++)
         link_delay[n] = 3 + n;
@@ -2343,11 +2620,13 @@ module hxe_tb #(
         core_wait(1);
 
       // CORE RESET MID-SWEEP, A CORE READ PENDING
+      read_across_done = 1'b0;
       fork
         begin
           logic [31:0] value;
           apb_read(TX_PACKETS, value);
           $display("TX_PACKETS read across the core reset returned %08h", value);
+          read_across_done = 1'b1;
         end
       join_none
       core_wait(12);
@@ -2370,11 +2649,30 @@ module hxe_tb #(
       core_wait(1);
       core_rst_n = 1'b1;
       $display("core reset ends at cycle %0d", cycle);
+
+      // LOAD COMPLETE CLEARED
+      // Core reads return zero until the core side of the handshakes has left its reset, so the flag counts
+      // only in a read that also shows the core configured. The new load is still short of address 255 then.
+      while (!read_across_done)
+        core_wait(1);
+      polls = 0;
+      do begin
+        apb_read(STATUS, status);
+        polls++;
+      end while (!status[0] && polls < 100);
+      $display("STATUS after the core reset, read %0d: %08h", polls, status);
+      if (!status[0])
+        fail("STATUS never shows the core configured after the core reset");
+      else if (load_complete_model)
+        fail("the load after the core reset had ended before STATUS could be judged");
+      else if (status[3])
+        fail($sformatf("STATUS after a core reset shows load address %0d with load complete 1", status[23:16]));
+
       wait_quiet(30000);
       check_counters();
       apb_expect(CTRL, 32'h00000001, 32'h00000101, "CTRL after core reset");
       apb_expect(CREDIT_LIMIT, 32'h33333333, 32'hffffffff, "CREDIT_LIMIT after core reset");
-      apb_expect(STATUS, 32'h00000001, 32'h00ff0707, "STATUS after core reset");
+      apb_expect(STATUS, 32'h00000009, 32'h00ff070f, "STATUS after core reset");
     endtask
 
     static task automatic test_reset_apb();
@@ -2382,11 +2680,17 @@ module hxe_tb #(
       bit slverr;
       longint closed_start;
       start(32'h44444444, 1'b1, 1'b0);
+      core_wait(3);
+      expect_load_position("STATUS after a whole load");
       link_delay = '{2, 5, 3, 7, 4, 6, 1, 8};
       sp_in_gap_pct = 10;
+      for (int a = 0; a < 200; a++)
+        queue_link(random_link());
       queue_sweep(1'b1, 8'hff, 1'b0, 2, 1'b0);
       while (send_queue.size() > 140)
         core_wait(1);
+      if (load_queue.size() == 0)
+        fail("the load had ended before the APB reset");
 
       // APB RESET MID-SWEEP
       $display("APB reset at cycle %0d", cycle);
@@ -2409,6 +2713,7 @@ module hxe_tb #(
       apb_expect(CTRL, 32'h00000000, 32'h00000101, "CTRL after APB reset");
       apb_expect(FACE_EN, 32'h000000ff, 32'h000000ff, "FACE_EN after APB reset");
       wait_configured(1'b0);
+      expect_load_position("STATUS after an APB reset in mid-load");
       core_wait(300);
       $display("ports closed for %0d cycles, %0d spinors left", cycle - closed_start, send_queue.size());
       apb_write(FACE_EN, 32'h000000ff);
@@ -2417,6 +2722,7 @@ module hxe_tb #(
       wait_configured(1'b1);
       wait_quiet(30000);
       check_counters();
+      expect_load_position("STATUS after the load resumed");
     endtask
 
     static task automatic test_apb();
@@ -2535,6 +2841,8 @@ module hxe_tb #(
       configure(8'hff, 32'h22222222, 1'b0);
       while (load_queue.size() > 0 || ld_valid)
         core_wait(1);
+      core_wait(3);
+      expect_load_position("STATUS after the first whole load");
       queue_sweep(1'b0, 8'hff, 1'b0, 1, 1'b0);
       wait_accepted();
 
@@ -2573,6 +2881,35 @@ module hxe_tb #(
         apb_expect(MISSES, rdata + 32'(k + 1), 32'h0000ffff, $sformatf("MISSES after %0d late packets", k + 1));
       end
       check_counters();
+
+      // LOAD COMPLETE TIMING
+      // The flag reaches STATUS with the same delay as the load address. Placed reads sample the cycle in which
+      // the word of address 255 waits for its write, and the first cycle after that write.
+      apb_write(LOAD_CTRL, 32'd1);
+      load_beat = 0;
+      load_address = 8'd0;
+      load_complete_model = 1'b0;
+      expect_load_position("STATUS after a restart");
+      calibrate_status_read();
+      load_to(8'd255, 4, "STATUS before the write of address 255");
+      release_last_beat(0, 1'b0, 5, 1'b0, "last load word waiting");
+      expect_load_position("STATUS after the write of address 255");
+
+      // Neither a write of 0 to LOAD_CTRL nor a write to STATUS changes the flag.
+      apb_write(LOAD_CTRL, 32'd0);
+      apb_access(1'b1, STATUS, 32'hffffffff, rdata, slverr);
+      if (!slverr)
+        fail("write to STATUS: no pslverr");
+      expect_load_position("STATUS after writes of LOAD_CTRL and STATUS");
+
+      apb_write(LOAD_CTRL, 32'd1);
+      load_beat = 0;
+      load_address = 8'd0;
+      load_complete_model = 1'b0;
+      expect_load_position("STATUS after a restart");
+      load_to(8'd255, 4, "STATUS before the write of address 255");
+      release_last_beat(1, 1'b0, 5, 1'b1, "last load word written");
+      expect_load_position("STATUS after the write of address 255");
     endtask
 
     static task automatic test_limits();
@@ -2691,6 +3028,10 @@ module hxe_tb #(
     apb_setup_end_ps = -1;
     apb_end_ps = -1;
     link_watch = 1'b0;
+    load_complete_model = 1'b0;
+    load_log_active = 1'b0;
+    read_sample_offset = -1;
+    restart_fetch = 1'b0;
     sp_in_reopen_cycle = -1;
     dem_reopen_cycle = -1;
     for (int n = 0; n < 8; n++)
