Register revision 2, top-level testbench and the unit tests of the register file and RE input.

--- a/tb/tni_tb.sv
+++ b/tb/tni_tb.sv
@@ -70,6 +70,7 @@
   logic rready = 1'b0;
 
   logic ctl_phase;
+  logic test_mode = 1'b0;
   logic [15:0] scan_out;
 
   tni dut (
@@ -103,7 +104,7 @@
     .s_axil_rready     (rready),
     .ctl_phase         (ctl_phase),
     .scan_en           (1'b0),
-    .test_mode         (1'b0),
+    .test_mode         (test_mode),
     .scan_in           (16'h0000),
     .scan_out          (scan_out)
   );
@@ -196,7 +197,7 @@
   tni_tb_axil_check u_axil_check (
     .clk      (clk),
     .enable   (checks_on),
-    .ctl_edge (ctl_phase),
+    .ctl_edge (ctl_phase || test_mode),
     .in_reset (register_in_reset),
     .awaddr   (awaddr),
     .awvalid  (awvalid),
@@ -827,7 +828,7 @@
     if (word == ADDR_CONFIG && (data[31:4] !== '0 || data[3:0] < 3 || data[3:0] > 7)) begin
       fail($sformatf("CONFIG reads %h", data));
     end
-    if (word == ADDR_STATUS && (data & ~32'h0000_0303) !== '0) begin
+    if (word == ADDR_STATUS && (data & ~32'h0000_0307) !== '0) begin
       fail($sformatf("STATUS reads %h", data));
     end
     if (is_read_write(address) && data !== written[register_index(address)]) begin
@@ -859,6 +860,9 @@
   logic frame_silent = 1'b1;
   logic framing_expected = 1'b0;
   int framing_events = 0;
+  logic dropped_expected = 1'b0;
+  int dropped_beats = 0;
+  logic step_dropped = 1'b0;
   int tile_first_sequence [$];
   int silent_window [$];
   int silent_tile [$];
@@ -876,8 +880,11 @@
     logic starts;
     raised = 1'b0;
     starts = 1'b0;
+    step_dropped = 1'b0;
     if (frame_seeking) begin
       if (!user) begin
+        step_dropped = 1'b1;
+        dropped_beats++;
         return 1'b0;
       end
       starts = 1'b1;
@@ -885,6 +892,8 @@
       if (!user) begin
         frame_seeking = 1'b1;
         framing_events++;
+        step_dropped = 1'b1;
+        dropped_beats++;
         return 1'b1;
       end
       starts = 1'b1;
@@ -939,10 +948,45 @@
     if (status[STATUS_FRAMING]) begin
       fail("STATUS.FRAMING still set after write 1 to clear");
     end
+    if (status[STATUS_DROPPED] !== dropped_expected) begin
+      fail($sformatf("STATUS.DROPPED reads %0d after FRAMING was cleared, expected %0d", status[STATUS_DROPPED],
+                     dropped_expected));
+    end
+  endtask
+
+  task automatic clear_dropped();
+    logic [31:0] status;
+    write_register(ADDR_STATUS, 32'h1 << STATUS_DROPPED);
+    dropped_expected = 1'b0;
+    read_status(status);
+    if (status[STATUS_DROPPED]) begin
+      fail("STATUS.DROPPED still set after write 1 to clear");
+    end
+    if (status[STATUS_FRAMING] !== framing_expected) begin
+      fail($sformatf("STATUS.FRAMING reads %0d after DROPPED was cleared, expected %0d", status[STATUS_FRAMING],
+                     framing_expected));
+    end
+  endtask
+
+  // DROPPED must be set a while after a beat that the input discarded, and
+  // FRAMING only if the bench expects it
+  task automatic check_dropped(input string what);
+    logic [31:0] status;
+    wait_cycles(16);
+    read_status(status);
+    dropped_expected = 1'b1;
+    if (!status[STATUS_DROPPED]) begin
+      fail({"STATUS.DROPPED not set by ", what});
+    end
+    if (status[STATUS_FRAMING] !== framing_expected) begin
+      fail($sformatf("STATUS.FRAMING reads %0d after %s, expected %0d", status[STATUS_FRAMING], what,
+                     framing_expected));
+    end
   endtask
 
   task automatic send_beat(input logic user, input logic last, input logic [63:0] data);
     logic raised;
+    logic dropped;
     logic [31:0] status;
     int target;
     if (live_framing) begin
@@ -951,21 +995,44 @@
         fail($sformatf("STATUS.FRAMING reads %0d before beat %0d, expected %0d", status[STATUS_FRAMING],
                        source_pushed + 1, framing_expected));
       end
+      if (status[STATUS_DROPPED] !== dropped_expected) begin
+        fail($sformatf("STATUS.DROPPED reads %0d before beat %0d, expected %0d", status[STATUS_DROPPED],
+                       source_pushed + 1, dropped_expected));
+      end
     end
     raised = framing_step(user, last, data, source_pushed + 1);
+    dropped = step_dropped;
     source_push(user, last, data);
     target = source_pushed;
     wait (source_done >= target || player_stop);
     if (raised) begin
       framing_expected = 1'b1;
     end
-    if (raised && live_framing && !player_stop) begin
+    // A stopped player's last beat may not have been taken.
+    if (dropped && !player_stop) begin
+      dropped_expected = 1'b1;
+    end
+    if ((raised || dropped) && live_framing && !player_stop) begin
       wait_cycles(16);
       read_status(status);
-      if (!status[STATUS_FRAMING]) begin
+      if (raised && !status[STATUS_FRAMING]) begin
         fail($sformatf("STATUS.FRAMING not set by beat %0d", target));
       end
-      clear_framing();
+      if (!raised && status[STATUS_FRAMING] !== framing_expected) begin
+        fail($sformatf("STATUS.FRAMING set by dropped beat %0d", target));
+      end
+      if (dropped && !status[STATUS_DROPPED]) begin
+        fail($sformatf("STATUS.DROPPED not set by dropped beat %0d", target));
+      end
+      if (!dropped && status[STATUS_DROPPED] !== dropped_expected) begin
+        fail($sformatf("STATUS.DROPPED set by beat %0d of a window", target));
+      end
+      if (raised) begin
+        clear_framing();
+      end
+      if (dropped) begin
+        clear_dropped();
+      end
     end
   endtask
 
@@ -1038,6 +1105,10 @@
       fail($sformatf("STATUS.FRAMING reads %0d, expected %0d (%0d framing faults in the stimulus)",
                      status[STATUS_FRAMING], framing_expected, framing_events));
     end
+    if (status[STATUS_DROPPED] !== dropped_expected) begin
+      fail($sformatf("STATUS.DROPPED reads %0d, expected %0d (%0d dropped beats in the stimulus)",
+                     status[STATUS_DROPPED], dropped_expected, dropped_beats));
+    end
     if (status[STATUS_ABORTED] || status[STATUS_QUEUE_FULL] || status[STATUS_RESETTING]) begin
       fail($sformatf("STATUS reads %h at the end", status));
     end
@@ -1057,6 +1128,7 @@
     registers_reset();
     framing_reset();
     framing_expected = 1'b0;
+    dropped_expected = 1'b0;
     quiet_point();
     re_tvalid = 1'b0;
     wait_cycles(4);
@@ -1078,6 +1150,7 @@
     rst_n = 1'b0;
     registers_reset();
     wait_cycles(8);
+    $asserton;
     hard_reset_release();
     wait (register_open);
     read_register(ADDR_ID, value);
@@ -1176,14 +1249,18 @@
   // runs
   task automatic run_workload();
     int interval;
+    int last;
     $display("FIGURE engines %0d", engines);
     run_case("workload");
     if (tile_first_sequence.size() < 97) begin
       fail($sformatf("workload has %0d tiles, 97 needed", tile_first_sequence.size()));
       return;
     end
-    interval = tile_interval(32, 96);
-    $display("workload: tiles 32 to 96 took %0d cycles", tile_cycle(96) - tile_cycle(32));
+    // Tiles go to the engines in turn, and a round of them takes one
+    // engine's time for a tile, so the interval is taken over whole rounds.
+    last = 32 + engines * (64 / engines);
+    interval = tile_interval(32, last);
+    $display("workload: tiles 32 to %0d took %0d cycles", last, tile_cycle(last) - tile_cycle(32));
     $display("FIGURE tile_interval %0d", interval);
     if (interval * engines > RATE_GOAL) begin
       fail($sformatf("tile interval %0d x %0d engines exceeds %0d", interval, engines, RATE_GOAL));
@@ -1243,12 +1320,19 @@
     if (status[STATUS_FRAMING]) begin
       fail("STATUS.FRAMING set after reset");
     end
+    if (status[STATUS_DROPPED]) begin
+      fail("STATUS.DROPPED set after reset");
+    end
     live_framing = 1'b1;
     run_case("framing");
     live_framing = 1'b0;
     if (framing_events < 4) begin
       fail($sformatf("framing case raises %0d framing faults, 4 expected at least", framing_events));
     end
+    $display("framing: %0d beats dropped", dropped_beats);
+    if (dropped_beats == 0) begin
+      fail("framing case drops no beat");
+    end
   endtask
 
   // hard reset in mid-traffic, then an access on each port in the first cycle allowed
@@ -1325,11 +1409,21 @@
     if (side_response !== RESP_OKAY || side_value !== ID_VALUE) begin
       fail($sformatf("first read after hard reset gave %b %h", side_response, side_value));
     end
+    check_dropped("the beat taken while seeking after the hard reset");
+    clear_dropped();
 
     // the short case exactly, right after
     run_case("short");
     check_status_idle();
 
+    // A beat without tuser after the window sets FRAMING and DROPPED, and
+    // the hard reset below must clear both.
+    source_manual = 1'b1;
+    manual_beat(1'b0, 1'b0, 64'h0123_4567_89AB_CDEF);
+    source_manual = 1'b0;
+    framing_expected = 1'b1;
+    check_dropped("a missing tuser");
+
     // a second hard reset with a write offered through it
     hard_reset_assert();
     side_done = 1'b0;
@@ -1351,6 +1445,178 @@
     end
     written[register_index(ADDR_WINDOW_TILES)] = 32'h0000_0105;
     check_registers();
+    check_status_idle();
+
+    // the same resets in test mode, on chosen edges
+    run_test_mode_resets();
+  endtask
+
+  // Test mode hands rst_n to the resets directly and clocks the register
+  // file on every clk edge, so a reset or a bus write can be placed on any
+  // edge. A beat's drop event then reaches the register file on the edge
+  // after it, and only resets cut it short.
+  task automatic test_mode_enter();
+    quiet_point();
+    test_mode = 1'b1;
+    source_manual = 1'b1;
+    wait_cycles(4);
+  endtask
+
+  task automatic test_mode_leave();
+    quiet_point();
+    test_mode = 1'b0;
+    source_manual = 1'b0;
+    wait_cycles(4);
+  endtask
+
+  // A reset of one clk cycle while beats are dropped. The last beat is taken
+  // on the edge that sees rst_n low, and the register file resets on the
+  // edge after the clk domain, so no drop may outlast the reset.
+  task automatic test_one_cycle_reset();
+    @(negedge clk);
+    re_tdata = 64'h0F0F_1E1E_2D2D_3C3C;
+    re_tlast = 1'b0;
+    re_tuser = 1'b0;
+    re_tvalid = 1'b1;
+    wait_cycles(6);
+    @(negedge clk);
+    rst_n = 1'b0;
+    sink_hard_reset();
+    registers_reset();
+    framing_reset();
+    framing_expected = 1'b0;
+    dropped_expected = 1'b0;
+    @(posedge clk);
+    if (!re_tready) begin
+      fail("test mode: RE beat not taken on the edge that sees rst_n low");
+    end
+    @(negedge clk);
+    rst_n = 1'b1;
+    re_tvalid = 1'b0;
+    wait_cycles(16);
+  endtask
+
+  // A SOFT_RESET write in test mode, with one beat dropped on the edge that
+  // takes the write (offset 0) or on the next, at which the input enters the
+  // reset (offset 1). With clear, a write of 1 to DROPPED follows at once.
+  task automatic test_soft_reset_drop(input int offset, input logic clear);
+    logic taken;
+    logic handshake;
+    logic answered;
+    longint write_edge;
+    longint clear_edge;
+    int waited;
+    @(negedge clk);
+    awaddr = ADDR_CTRL;
+    wdata = CTRL_SOFT_RESET;
+    wstrb = 4'hF;
+    awvalid = 1'b1;
+    wvalid = 1'b1;
+    bready = 1'b1;
+    re_tdata = 64'h00A5_00A5_005A_005A;
+    re_tlast = 1'b0;
+    re_tuser = 1'b0;
+    re_tvalid = offset == 0;
+    abort_allowed = 1'b1;
+    framing_reset();
+
+    // the write is taken on the first edge, and its handshake follows on the next
+    taken = 1'b0;
+    handshake = 1'b0;
+    for (int step = 0; step < 2; step++) begin
+      @(posedge clk);
+      if (step == offset) begin
+        taken = re_tvalid && re_tready;
+      end
+      if (step == 1) begin
+        handshake = awvalid && awready && wvalid && wready;
+        write_edge = cycle;
+      end
+      @(negedge clk);
+      re_tvalid = step + 1 == offset;
+    end
+    if (!taken) begin
+      fail($sformatf("test mode: RE beat not taken on edge %0d of the soft reset write", offset));
+    end
+    if (!handshake) begin
+      fail("test mode: soft reset write not taken on the edge after it was offered");
+    end
+    awvalid = 1'b0;
+    wvalid = 1'b0;
+    if (clear) begin
+      awaddr = ADDR_STATUS;
+      wdata = 32'h1 << STATUS_DROPPED;
+      awvalid = 1'b1;
+      wvalid = 1'b1;
+    end
+
+    // The response is taken on the edge after the handshake, so the clear
+    // is taken on the next and completes its handshake three edges after
+    // the SOFT_RESET write.
+    answered = 1'b0;
+    clear_edge = -1;
+    waited = 0;
+    while ((awvalid || !answered) && waited < 20) begin
+      @(posedge clk);
+      waited++;
+      if (awvalid && awready) begin
+        clear_edge = cycle;
+        answered = 1'b0;
+        @(negedge clk);
+        awvalid = 1'b0;
+        wvalid = 1'b0;
+      end else if (bvalid) begin
+        answered = 1'b1;
+      end
+    end
+    @(negedge clk);
+    bready = 1'b0;
+    if (awvalid || !answered) begin
+      fail("test mode: register write never completed");
+      awvalid = 1'b0;
+      wvalid = 1'b0;
+    end
+    if (clear && clear_edge != write_edge + 3) begin
+      fail($sformatf("test mode: clear completed its handshake %0d edges after the soft reset write, expected 3",
+                     clear_edge - write_edge));
+    end
+    wait_cycles(16);
+  endtask
+
+  // DROPPED after a reset in test mode, read back in functional mode
+  task automatic test_mode_expect(input string what, input logic expected_bit);
+    logic [31:0] status;
+    test_mode_leave();
+    wait_output_reset(status);
+    if (status[STATUS_DROPPED] !== expected_bit) begin
+      fail($sformatf("test mode: STATUS.DROPPED reads %0d after %s, expected %0d", status[STATUS_DROPPED], what,
+                     expected_bit));
+    end
+    if (status[STATUS_DROPPED]) begin
+      dropped_expected = 1'b1;
+      clear_dropped();
+    end
+  endtask
+
+  task automatic run_test_mode_resets();
+    test_mode_enter();
+    test_one_cycle_reset();
+    test_mode_expect("a one-cycle reset", 1'b0);
+
+    // Every clk edge is a ctl_clk edge here, so the beat taken on the edge
+    // before the soft reset begins sets DROPPED and the one taken as it
+    // begins does not. A clear on the next free edge meets no event.
+    test_mode_enter();
+    test_soft_reset_drop(1, 1'b0);
+    test_mode_expect("a beat taken as the soft reset begins", 1'b0);
+    test_mode_enter();
+    test_soft_reset_drop(0, 1'b0);
+    test_mode_expect("a beat taken on the edge before the soft reset", 1'b1);
+    test_mode_enter();
+    test_soft_reset_drop(0, 1'b1);
+    test_mode_expect("a clear just after the soft reset began", 1'b0);
+    check_registers();
+    check_status_idle();
   endtask
 
   // soft reset in mid-traffic, with the input resuming mid-tile
@@ -1396,7 +1662,13 @@
     check_aborted(aborts_before, status);
     wait (source_queue.size() == 0);
     wait_cycles(20);
+    read_status(status);
+    if (!status[STATUS_DROPPED]) begin
+      fail("STATUS.DROPPED not set by the beats dropped after the soft reset");
+    end
+    dropped_expected = 1'b1;
     clear_framing();
+    clear_dropped();
     check_registers();
 
     // the short case right after, from the seeking input
@@ -1423,7 +1695,13 @@
     if (re_stall_longest != 4) begin
       fail($sformatf("RE stream held off for %0d cycles around a 4-cycle soft reset", re_stall_longest));
     end
+    read_status(status);
+    if (!status[STATUS_DROPPED]) begin
+      fail("STATUS.DROPPED not set by the beats offered through the soft reset");
+    end
+    dropped_expected = 1'b1;
     clear_framing();
+    clear_dropped();
 
     // the committed set survives: the short case again without its writes
     source_clear();
@@ -1432,6 +1710,21 @@
     skip_writes = 1'b0;
     check_status_idle();
     check_registers();
+
+    // A beat dropped while seeking sets DROPPED alone, and a soft reset
+    // keeps it.
+    soft_reset_request();
+    wait_output_reset(status);
+    source_manual = 1'b1;
+    manual_beat(1'b0, 1'b0, 64'h00C3_00C3_00C3_00C3);
+    source_manual = 1'b0;
+    check_dropped("a beat taken while seeking after the soft reset");
+    soft_reset_request();
+    wait_output_reset(status);
+    if (!status[STATUS_DROPPED]) begin
+      fail("STATUS.DROPPED cleared by a soft reset");
+    end
+    clear_dropped();
   endtask
 
   // soft resets against a waiting result beat and between beats
@@ -1687,21 +1980,38 @@
     fault_position++;
   endtask
 
-  task automatic framing_trial(input int beat_delay, input logic clear, output longint fault_edge,
-                               output longint access_edge, output logic framing_after);
+  // a beat that sets the STATUS bit; DROPPED needs the input to be seeking
+  task automatic event_beat(input int status_bit);
+    if (status_bit == STATUS_DROPPED) begin
+      manual_beat(1'b0, 1'b0, 64'h0000_5555_0000_6666);
+    end else begin
+      fault_beat();
+    end
+  endtask
+
+  task automatic clear_status_bit(input int status_bit);
+    if (status_bit == STATUS_DROPPED) begin
+      clear_dropped();
+    end else begin
+      clear_framing();
+    end
+  endtask
+
+  task automatic status_trial(input int status_bit, input int beat_delay, input logic clear,
+                              output longint fault_edge, output longint access_edge, output logic bit_after);
     logic [31:0] status;
-    clear_framing();
+    clear_status_bit(status_bit);
     ctl_launch();
     fork
       begin
         wait_cycles(beat_delay);
-        fault_beat();
+        event_beat(status_bit);
         fault_edge = re_accept_cycle;
       end
       begin
         wait_cycles(16);
         if (clear) begin
-          axil_write(ADDR_STATUS, 32'h1 << STATUS_FRAMING, 4'hF, sweep_response);
+          axil_write(ADDR_STATUS, 32'h1 << status_bit, 4'hF, sweep_response);
           access_edge = aw_accept_cycle;
         end else begin
           axil_read(ADDR_STATUS, sweep_read_value, sweep_response);
@@ -1712,17 +2022,21 @@
     wait_cycles(24);
     if (clear) begin
       read_status(status);
-      framing_after = status[STATUS_FRAMING];
+      bit_after = status[status_bit];
     end else begin
-      framing_after = sweep_read_value[STATUS_FRAMING];
+      bit_after = sweep_read_value[status_bit];
+    end
+    if (status_bit == STATUS_DROPPED) begin
+      dropped_expected = 1'b1;
+    end else begin
+      framing_expected = 1'b1;
     end
-    framing_expected = 1'b1;
   endtask
 
-  task automatic clear_meets_event();
+  task automatic clear_meets_event(input int status_bit);
     longint fault_edge;
     longint access_edge;
-    logic framing_after;
+    logic bit_after;
     int distance;
     int first_seen;
     int checked_meet;
@@ -1731,73 +2045,102 @@
     logic [63:0] data;
     logic last;
     logic drained;
+    string name;
 
     source_drain(drained);
     if (!drained) begin
       return;
     end
 
-    // one long window carries the faults
-    write_register(ADDR_WINDOW_TILES, 32'd0);
-    write_register(ADDR_CTRL, CTRL_COMMIT);
+    // one long window carries the framing faults, and drops need a seeking input
+    name = status_bit == STATUS_DROPPED ? "DROPPED" : "FRAMING";
     source_manual = 1'b1;
-    noise_beat(0, 1'b1, data, last);
-    manual_beat(1'b1, 1'b0, data);
-    fault_position = 1;
+    if (status_bit == STATUS_FRAMING) begin
+      write_register(ADDR_WINDOW_TILES, 32'd0);
+      write_register(ADDR_CTRL, CTRL_COMMIT);
+      noise_beat(0, 1'b1, data, last);
+      manual_beat(1'b1, 1'b0, data);
+      fault_position = 1;
+    end
 
-    // reads find the first edge whose read sees the fault
+    // reads find the first edge whose read sees the event
     first_seen = 1000;
     for (int delay = 0; delay < 28; delay++) begin
-      framing_trial(delay, 1'b0, fault_edge, access_edge, framing_after);
+      status_trial(status_bit, delay, 1'b0, fault_edge, access_edge, bit_after);
       if (manual_failed) begin
         source_manual = 1'b0;
         return;
       end
       distance = int'(access_edge - fault_edge);
       read_distance[delay] = distance;
-      read_seen[delay] = framing_after;
-      if (framing_after && distance < first_seen) begin
+      read_seen[delay] = bit_after;
+      if (bit_after && distance < first_seen) begin
         first_seen = distance;
       end
     end
     if (first_seen == 1000) begin
-      fail("no read saw STATUS.FRAMING after a tlast fault");
+      fail({"no read saw STATUS.", name, " after its event beat"});
       source_manual = 1'b0;
       return;
     end
     for (int delay = 0; delay < 28; delay++) begin
       if (!read_seen[delay] && read_distance[delay] >= first_seen) begin
-        fail($sformatf("STATUS.FRAMING read %0d cycles after the fault reads clear", read_distance[delay]));
+        fail($sformatf("STATUS.%s read %0d cycles after the event beat reads clear", name, read_distance[delay]));
       end
     end
-    $display("registers: STATUS.FRAMING first read as set %0d cycles after the fault beat", first_seen);
+    $display("registers: STATUS.%s first read as set %0d cycles after the event beat", name, first_seen);
 
     // A clear on the edge that sets the bit must leave it set. That edge is
-    // the ctl_clk edge old_value the first read that sees the bit.
+    // the ctl_clk edge before the first read that sees the bit.
     checked_meet = 0;
     for (int delay = 0; delay < 28; delay++) begin
-      framing_trial(delay, 1'b1, fault_edge, access_edge, framing_after);
+      status_trial(status_bit, delay, 1'b1, fault_edge, access_edge, bit_after);
       if (manual_failed) begin
         source_manual = 1'b0;
         return;
       end
       distance = int'(access_edge - fault_edge);
-      if (distance <= first_seen - 2 && !framing_after) begin
-        fail($sformatf("write 1 to clear %0d cycles after the fault lost the event", distance));
+      if (distance <= first_seen - 2 && !bit_after) begin
+        fail($sformatf("write 1 to clear %0d cycles after the event beat lost STATUS.%s", distance, name));
       end
-      if (distance >= first_seen + 2 && framing_after) begin
-        fail($sformatf("write 1 to clear %0d cycles after the fault left STATUS.FRAMING set", distance));
+      if (distance >= first_seen + 2 && bit_after) begin
+        fail($sformatf("write 1 to clear %0d cycles after the event beat left STATUS.%s set", distance, name));
       end
       if (distance == first_seen - 2) begin
         checked_meet++;
       end
     end
-    $display("registers: %0d clears landed on the edge that sets STATUS.FRAMING", checked_meet);
+    $display("registers: %0d clears landed on the edge that sets STATUS.%s", checked_meet, name);
     if (checked_meet == 0) begin
-      fail("no clear landed on the edge that sets STATUS.FRAMING");
+      fail({"no clear landed on the edge that sets STATUS.", name});
     end
     source_manual = 1'b0;
-    clear_framing();
+    clear_status_bit(status_bit);
+  endtask
+
+  // Writes that must leave DROPPED set: 0 to it, 1 without wstrb[0], 1 to
+  // every other STATUS bit, and 1 to bit 2 of another register.
+  task automatic dropped_kept_by_writes();
+    logic [31:0] status;
+    logic [11:0] address [4];
+    logic [31:0] data [4];
+    logic [3:0] strobes [4];
+    address = '{ADDR_STATUS, ADDR_STATUS, ADDR_STATUS, ADDR_ID};
+    data = '{32'h0, 32'h1 << STATUS_DROPPED, ~(32'h1 << STATUS_DROPPED), 32'hFFFF_FFFF};
+    strobes = '{4'hF, 4'b1110, 4'hF, 4'hF};
+    source_manual = 1'b1;
+    manual_beat(1'b0, 1'b0, 64'h5A5A_0000_A5A5_0000);
+    source_manual = 1'b0;
+    check_dropped("a beat taken while seeking");
+    for (int i = 0; i < 4; i++) begin
+      write_register(address[i], data[i], strobes[i]);
+      read_status(status);
+      if (!status[STATUS_DROPPED]) begin
+        fail($sformatf("STATUS.DROPPED cleared by writing %h to %h with strobes %b", data[i], address[i],
+                       strobes[i]));
+      end
+    end
+    clear_dropped();
   endtask
 
   task automatic run_registers();
@@ -1842,9 +2185,11 @@
     check_registers();
 
     read_write_meet();
+    dropped_kept_by_writes();
+    clear_meets_event(STATUS_DROPPED);
     queue_full_check();
     commit_meets_tuser();
-    clear_meets_event();
+    clear_meets_event(STATUS_FRAMING);
     check_status_idle();
   endtask
 
@@ -1879,7 +2224,10 @@
   endtask
 
   // run selection
+  // Assertions wait for the power-on reset, since from a random start the
+  // design's own checks see state that no reset has set yet.
   initial begin : main
+    $assertoff;
     void'($value$plusargs("test=%s", test_name));
     power_on_reset();
     if (test_name == "workload") begin
--- a/tb/tni_tb_pkg.sv
+++ b/tb/tni_tb_pkg.sv
@@ -12,13 +12,14 @@
   localparam logic [11:0] ADDR_PILOTS = 12'h01C;
   localparam logic [11:0] ADDR_CELL0 = 12'h040;
 
-  localparam logic [31:0] ID_VALUE = 32'h544E_4901;
+  localparam logic [31:0] ID_VALUE = 32'h544E_4902;
 
   // CTRL and STATUS bits
   localparam logic [31:0] CTRL_COMMIT = 32'h1;
   localparam logic [31:0] CTRL_SOFT_RESET = 32'h2;
   localparam int STATUS_FRAMING = 0;
   localparam int STATUS_ABORTED = 1;
+  localparam int STATUS_DROPPED = 2;
   localparam int STATUS_QUEUE_FULL = 8;
   localparam int STATUS_RESETTING = 9;
 
--- a/tests/unit/re_in/case_vectors.py
+++ b/tests/unit/re_in/case_vectors.py
@@ -2,7 +2,7 @@
 """Beats and expected tiles of the input for the shared test cases, from the reference model.
 
 Writes NAME.beats (tuser, tlast, tdata, the committed WINDOW_TILES when the beat
-arrives, and whether the model flags a framing error on it) and NAME.tiles (the
+arrives, and whether the model flags a framing error on it or drops it) and NAME.tiles (the
 queue entry, index, flags and beats of every tile, in order) into OUT_DIR.
 """
 import os
@@ -25,8 +25,9 @@
     def beat(self, tuser, tlast, tdata):
         window_tiles = self.committed["window_tiles"]
         self.framing = False
+        self.dropped = False
         super().beat(tuser, tlast, tdata)
-        self.beats.append((tuser, tlast, tdata, window_tiles, int(self.framing)))
+        self.beats.append((tuser, tlast, tdata, window_tiles, int(self.framing), int(self.dropped)))
 
     def finish_tile(self, window):
         settings = window["settings"]
@@ -54,8 +55,8 @@
             elif command[0] == "E":
                 break
         with open(os.path.join(out_dir, name + ".beats"), "w") as beats:
-            for tuser, tlast, tdata, window_tiles, framing in block.beats:
-                beats.write("%d %d %016x %d %d\n" % (tuser, tlast, tdata, window_tiles, framing))
+            for tuser, tlast, tdata, window_tiles, framing, dropped in block.beats:
+                beats.write("%d %d %016x %d %d %d\n" % (tuser, tlast, tdata, window_tiles, framing, dropped))
         with open(os.path.join(out_dir, name + ".tiles"), "w") as tiles:
             for entry, index, first, last, data in block.tiles:
                 tiles.write("%d %d %d %d %s\n" % (entry, index, first, last,
--- a/tests/unit/re_in/tb_re_in.sv
+++ b/tests/unit/re_in/tb_re_in.sv
@@ -39,6 +39,7 @@
   window_settings_t [QUEUE_DEPTH-1:0] queue_settings;
   logic queue_full;
   logic framing_event;
+  logic dropped_event;
   logic tile_free = 1'b0;
   logic queue_release = 1'b0;
   logic ib_rd_en = 1'b0;
@@ -62,6 +63,7 @@
     .queue_settings   (queue_settings),
     .queue_full       (queue_full),
     .framing_event    (framing_event),
+    .dropped_event    (dropped_event),
     .tile_free        (tile_free),
     .queue_release    (queue_release),
     .ib_rd_en         (ib_rd_en),
@@ -165,6 +167,10 @@
   bit error_now;
   bit error_before;
   bit expected_framing;
+  bit drop_now;
+  bit drop_before;
+  bit expected_dropped;
+  int dropped_beats = 0;
   bit expected_tready;
   bit store_now;
   int store_pair;
@@ -176,6 +182,7 @@
   int seen_started;
   int seen_complete;
   bit seen_framing;
+  bit seen_dropped;
   bit seen_store;
   int seen_store_pair;
   bit seen_window_start;
@@ -218,11 +225,15 @@
     error_now = 1'b0;
     error_before = 1'b0;
     expected_framing = 1'b0;
+    drop_now = 1'b0;
+    drop_before = 1'b0;
+    expected_dropped = 1'b0;
     expected_tready = 1'b1;
     store_now = 1'b0;
     seen_started = 0;
     seen_complete = 0;
     seen_framing = 1'b0;
+    seen_dropped = 1'b0;
     seen_store = 1'b0;
     seen_store_pair = 0;
     seen_window_start = 1'b0;
@@ -266,6 +277,7 @@
         end
         ref_seeking = 1'b1;
         store = 1'b0;
+        drop_now = 1'b1;
       end
     end else if (tuser) begin
       error_now = 1'b1;
@@ -348,10 +360,12 @@
       // outputs against the reference
       expect_true(tready === expected_tready, $sformatf("tready %b, expected %b", tready, expected_tready));
       expect_true(framing_event === seen_framing, "framing_event");
+      expect_true(dropped_event === seen_dropped, "dropped_event");
       expect_true(queue_full === (ref_queue_count - int'(seen_window_start) == QUEUE_DEPTH), "queue_full");
       expect_true(tiles_started === 6'(seen_started), "tiles_started");
       expect_true(tiles_complete === 6'(seen_complete), "tiles_complete");
       seen_framing = expected_framing;
+      seen_dropped = expected_dropped;
       seen_started = ref_started;
       seen_complete = ref_complete_before;
       if (!tready && ref_occupancy == BUFFER_TILES) begin
@@ -399,6 +413,8 @@
       end
       error_before = error_now;
       error_now = 1'b0;
+      drop_before = drop_now;
+      drop_now = 1'b0;
       store_now = 1'b0;
       started_before = started_now;
       started_now = 1'b0;
@@ -412,6 +428,10 @@
       if (error_now) begin
         framing_errors++;
       end
+      if (drop_now) begin
+        dropped_beats++;
+      end
+      expected_dropped = drop_now || drop_before;
       seen_window_start = window_start_now;
       expected_framing = error_now || error_before;
       expected_tready = !((!ref_active || ref_beat == 0) && ref_occupancy == BUFFER_TILES)
@@ -465,6 +485,7 @@
   // scenarios
   int errors_before;
   int count_before;
+  int drops_before;
 
   initial begin
     window_settings_t settings;
@@ -509,8 +530,10 @@
     reader_stall_percent = 20;
 
     // framing: a stream that starts mid-tile and a missing tuser
+    expect_true(dropped_beats == 0, "no beat dropped from whole windows");
     gap_percent = 20;
     errors_before = framing_errors;
+    drops_before = dropped_beats;
     apply_reset(4);
     for (int beat = 0; beat < 40; beat++) begin
       add_beat(1'b0, beat % TILE_BEATS == 20);
@@ -521,6 +544,7 @@
     end
     wait_drained();
     expect_true(framing_errors - errors_before == 1, "one framing error for the missing tuser");
+    expect_true(dropped_beats - drops_before == 80, "40 beats dropped while seeking and 40 from the missing tuser on");
     expect_true(tiles_read == 2, "tiles read after the dropped beats");
 
     // early tuser and tlast mismatches keep the window's length
@@ -534,8 +558,21 @@
     next_window(make_settings(1), 1);
     wait_drained();
     expect_true(framing_errors - errors_before == 3, "framing errors inside a window");
+    expect_true(dropped_beats == drops_before + 80, "no beat dropped from a window with framing errors");
     expect_true(tiles_read == 2 + 3, "tiles read after the framing errors");
 
+    // A one-cycle reset while beats are dropped must end the drop event at
+    // once. The block's resets are longer, so only this test sees the reset
+    // of the event registers.
+    gap_percent = 0;
+    for (int beat = 0; beat < 40; beat++) begin
+      add_beat(1'b0, 1'b0);
+    end
+    repeat (20) @(posedge clk);
+    apply_reset(1);
+    wait_drained();
+    expect_true(dropped_beats > drops_before + 80 + 30, "beats dropped around a one-cycle reset");
+
     // reset in mid-tile with the source holding its beat
     gap_percent = 0;
     reader_stall_percent = 60;
--- a/tests/unit/re_in/tb_re_in_cases.sv
+++ b/tests/unit/re_in/tb_re_in_cases.sv
@@ -26,6 +26,7 @@
   window_settings_t [QUEUE_DEPTH-1:0] queue_settings;
   logic queue_full;
   logic framing_event;
+  logic dropped_event;
   logic tile_free = 1'b0;
   logic queue_release = 1'b0;
   logic ib_rd_en = 1'b0;
@@ -49,6 +50,7 @@
     .queue_settings   (queue_settings),
     .queue_full       (queue_full),
     .framing_event    (framing_event),
+    .dropped_event    (dropped_event),
     .tile_free        (tile_free),
     .queue_release    (queue_release),
     .ib_rd_en         (ib_rd_en),
@@ -80,6 +82,8 @@
   int tiles_checked;
   int framing_pulses;
   bit framing_before;
+  int dropped_pulses;
+  bit dropped_before;
 
   // reader: one tile at a time, freed and released at once
   always @(posedge clk) begin
@@ -116,6 +120,10 @@
       framing_pulses++;
     end
     framing_before = framing_event;
+    if (dropped_event && !dropped_before) begin
+      dropped_pulses++;
+    end
+    dropped_before = dropped_event;
   end
 
   task automatic run_case(input string directory, input string name);
@@ -126,6 +134,8 @@
     int window_tiles;
     int framing;
     int expected_framing;
+    int dropped;
+    int expected_dropped;
     int beat_count;
     int entry;
     int index;
@@ -158,12 +168,14 @@
     tiles_checked = 0;
     framing_pulses = 0;
     expected_framing = 0;
+    dropped_pulses = 0;
+    expected_dropped = 0;
     beat_count = 0;
 
-    // Two idle cycles after each beat keep the framing pulses apart.
+    // Two idle cycles after each beat keep the framing and drop pulses apart.
     file = $fopen({directory, "/", name, ".beats"}, "r");
     expect_true(file != 0, {"beats of ", name});
-    while ($fscanf(file, "%d %d %h %d %d", tuser_value, tlast_value, data, window_tiles, framing) == 5) begin
+    while ($fscanf(file, "%d %d %h %d %d %d", tuser_value, tlast_value, data, window_tiles, framing, dropped) == 6) begin
       committed.window_tiles <= 9'(window_tiles);
       tdata <= data;
       tuser <= 1'(tuser_value);
@@ -175,6 +187,7 @@
       tvalid <= 1'b0;
       repeat (2) @(posedge clk);
       expected_framing += framing;
+      expected_dropped += dropped;
       beat_count++;
     end
     $fclose(file);
@@ -182,7 +195,9 @@
     repeat (200) @(posedge clk);
     expect_true(tiles_checked == tile_entry.size(), $sformatf("%s: %0d tiles read, %0d expected", name, tiles_checked, tile_entry.size()));
     expect_true(framing_pulses == expected_framing, $sformatf("%s: %0d framing events, %0d expected", name, framing_pulses, expected_framing));
-    $display("case %s: %0d beats, %0d tiles, %0d framing events", name, beat_count, tiles_checked, framing_pulses);
+    expect_true(dropped_pulses == expected_dropped, $sformatf("%s: %0d dropped beats, %0d expected", name, dropped_pulses, expected_dropped));
+    $display("case %s: %0d beats, %0d tiles, %0d framing events, %0d dropped beats", name, beat_count, tiles_checked, framing_pulses,
+             dropped_pulses);
   endtask
 
   initial begin
--- a/tests/unit/regs/tb_regs.sv
+++ b/tests/unit/regs/tb_regs.sv
@@ -56,6 +56,7 @@
   logic rready = 1'b0;
 
   logic framing_event = 1'b0;
+  logic dropped_event = 1'b0;
   logic aborted_event = 1'b0;
   logic queue_full = 1'b0;
   logic output_draining = 1'b0;
@@ -97,6 +98,7 @@
     .s_axil_rvalid  (rvalid),
     .s_axil_rready  (rready),
     .framing_event  (framing_event),
+    .dropped_event  (dropped_event),
     .aborted_event  (aborted_event),
     .queue_full     (queue_full),
     .resetting      (soft_active | output_draining),
@@ -299,7 +301,7 @@
 
     // reset values
     write_okay(ADDR_WINDOW_TILES, 32'd0);
-    read_expect(ADDR_ID, 32'h544E4901, OKAY);
+    read_expect(ADDR_ID, 32'h544E4902, OKAY);
     read_expect(ADDR_CTRL, 32'd0, OKAY);
     read_expect(ADDR_STATUS, 32'd0, OKAY);
     read_expect(ADDR_CONFIG, 32'(ENGINES), OKAY);
@@ -335,7 +337,7 @@
     // read-only registers ignore writes
     write_okay(ADDR_ID, 32'd0);
     write_okay(ADDR_CONFIG, 32'd0);
-    read_expect(ADDR_ID, 32'h544E4901, OKAY);
+    read_expect(ADDR_ID, 32'h544E4902, OKAY);
     read_expect(ADDR_CONFIG, 32'(ENGINES), OKAY);
 
     // distinct values, then byte strobes
@@ -371,7 +373,7 @@
       expect_equal(32'(resp), 32'(SLVERR), $sformatf("write response at unmapped %h", addr));
       read_expect(addr, 32'd0, SLVERR);
     end
-    read_expect(12'h003, 32'h544E4901, OKAY);
+    read_expect(12'h003, 32'h544E4902, OKAY);
     read_expect(12'h07F, 32'h0000_03FF & 32'(17 * 15 + 3), OKAY);
 
     // commit brings values into range
@@ -480,6 +482,38 @@
     write_okay(ADDR_STATUS, 32'h0000_0003);
     read_expect(ADDR_STATUS, 32'h0000_0000, OKAY);
 
+    // DROPPED: kept by 0, by other bits and without wstrb[0], cleared by 1
+    @(posedge ctl_clk);
+    dropped_event <= 1'b1;
+    repeat (2) @(posedge clk);
+    dropped_event <= 1'b0;
+    read_expect(ADDR_STATUS, 32'h0000_0004, OKAY);
+    bus_write(ADDR_STATUS, 32'h0000_0000, 4'hF, resp);
+    read_expect(ADDR_STATUS, 32'h0000_0004, OKAY);
+    bus_write(ADDR_STATUS, 32'hFFFF_FFFB, 4'hF, resp);
+    read_expect(ADDR_STATUS, 32'h0000_0004, OKAY);
+    write_okay(ADDR_ID, 32'hFFFF_FFFF);
+    read_expect(ADDR_STATUS, 32'h0000_0004, OKAY);
+    bus_write(ADDR_STATUS, 32'h0000_0004, 4'b1110, resp);
+    read_expect(ADDR_STATUS, 32'h0000_0004, OKAY);
+    fork
+      bus_write(ADDR_STATUS, 32'h0000_0004, 4'hF, resp);
+      begin
+        dropped_event <= 1'b1;
+        repeat (2) @(posedge clk);
+        dropped_event <= 1'b0;
+      end
+    join
+    read_expect(ADDR_STATUS, 32'h0000_0004, OKAY);
+    framing_event <= 1'b1;
+    repeat (2) @(posedge clk);
+    framing_event <= 1'b0;
+    read_expect(ADDR_STATUS, 32'h0000_0005, OKAY);
+    bus_write(ADDR_STATUS, 32'h0000_0004, 4'b0001, resp);
+    read_expect(ADDR_STATUS, 32'h0000_0001, OKAY);
+    write_okay(ADDR_STATUS, 32'h0000_0001);
+    read_expect(ADDR_STATUS, 32'h0000_0000, OKAY);
+
     queue_full <= 1'b1;
     read_expect(ADDR_STATUS, 32'h0000_0100, OKAY);
     queue_full <= 1'b0;
@@ -503,6 +537,14 @@
     read_expect(ADDR_DELTA, 32'd7, OKAY);
     read_expect(ADDR_CELL0 + 12'h3C, 32'(17 * 15 + 3), OKAY);
 
+    // DROPPED survives a soft reset, and the hard reset below clears it
+    dropped_event <= 1'b1;
+    repeat (2) @(posedge clk);
+    dropped_event <= 1'b0;
+    write_okay(ADDR_CTRL, 32'd2);
+    repeat (40) @(posedge clk);
+    read_expect(ADDR_STATUS, 32'h0000_0004, OKAY);
+
     // hard reset in the middle of a read
     araddr <= ADDR_ID;
     arvalid <= 1'b1;
@@ -515,6 +557,7 @@
     repeat (8) @(posedge clk);
     expect_true(!rvalid, "rvalid dropped in reset");
     hard_reset_with_first_write();
+    read_expect(ADDR_STATUS, 32'd0, OKAY);
     read_expect(ADDR_DELTA, 32'd0, OKAY);
     read_expect(ADDR_CELL0 + 12'h3C, 32'd0, OKAY);
     settings = committed;
