Register revision 2, RTL: STATUS.DROPPED and ID 0x544E4902.

--- a/rtl/tni.sv
+++ b/rtl/tni.sv
@@ -72,6 +72,7 @@
   // register file
   window_settings_t committed;
   logic framing_event;
+  logic dropped_event;
   logic aborted_event;
   logic queue_full;
 
@@ -98,6 +99,7 @@
     .s_axil_rvalid  (s_axil_rvalid),
     .s_axil_rready  (s_axil_rready),
     .framing_event  (framing_event),
+    .dropped_event  (dropped_event),
     .aborted_event  (aborted_event),
     .queue_full     (queue_full),
     .resetting      (soft_active | output_draining),
@@ -133,6 +135,7 @@
     .queue_settings   (queue_settings),
     .queue_full       (queue_full),
     .framing_event    (framing_event),
+    .dropped_event    (dropped_event),
     .tile_free        (tile_free),
     .queue_release    (queue_release),
     .ib_rd_en         (ib_rd_en),
--- a/rtl/tni_re_in.sv
+++ b/rtl/tni_re_in.sv
@@ -24,6 +24,7 @@
   output window_settings_t [QUEUE_DEPTH-1:0]  queue_settings,
   output logic                                queue_full,
   output logic                                framing_event,
+  output logic                                dropped_event,
   input  logic                                tile_free,
   input  logic                                queue_release,
 
@@ -111,19 +112,25 @@
   logic tlast_mismatch;
   logic framing_hold_q;
   logic framing_event_q;
+  logic dropped_hold_q;
+  logic dropped_event_q;
 
   assign missing_tuser = drop && !seeking_q;
   assign early_tuser = accept && active_q && in_user_q;
   assign tlast_mismatch = store && (in_last_q != (beat_index == LAST_BEAT));
 
-  // Held for two cycles so that the next ctl_clk edge sees it.
+  // Held for two cycles so that the next ctl_clk edge sees them.
   always_ff @(posedge clk) begin
     if (rst) begin
       framing_hold_q <= 1'b0;
       framing_event_q <= 1'b0;
+      dropped_hold_q <= 1'b0;
+      dropped_event_q <= 1'b0;
     end else begin
       framing_hold_q <= missing_tuser || early_tuser || tlast_mismatch;
       framing_event_q <= missing_tuser || early_tuser || tlast_mismatch || framing_hold_q;
+      dropped_hold_q <= drop;
+      dropped_event_q <= drop || dropped_hold_q;
     end
   end
 
@@ -306,5 +313,6 @@
   assign tiles_started = started_q;
   assign tiles_complete = complete_q;
   assign framing_event = framing_event_q;
+  assign dropped_event = dropped_event_q;
 
 endmodule
--- a/rtl/tni_regs.sv
+++ b/rtl/tni_regs.sv
@@ -30,6 +30,7 @@
   input  logic             s_axil_rready,
 
   input  logic             framing_event,
+  input  logic             dropped_event,
   input  logic             aborted_event,
   input  logic             queue_full,
   input  logic             resetting,
@@ -37,7 +38,7 @@
   output logic             soft_reset_req
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h544E_4901;
+  localparam logic [31:0] ID_VALUE = 32'h544E_4902;
 
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_CTRL = 10'h001;
@@ -210,19 +211,24 @@
   // status
   logic framing_q;
   logic aborted_q;
+  logic dropped_q;
   logic status_clear_framing;
   logic status_clear_aborted;
+  logic status_clear_dropped;
 
   assign status_clear_framing = write_take && write_word == ADDR_STATUS && s_axil_wstrb[0] && s_axil_wdata[0];
   assign status_clear_aborted = write_take && write_word == ADDR_STATUS && s_axil_wstrb[0] && s_axil_wdata[1];
+  assign status_clear_dropped = write_take && write_word == ADDR_STATUS && s_axil_wstrb[0] && s_axil_wdata[2];
 
   always_ff @(posedge ctl_clk) begin
     if (rst) begin
       framing_q <= 1'b0;
       aborted_q <= 1'b0;
+      dropped_q <= 1'b0;
     end else begin
       framing_q <= framing_event || (framing_q && !status_clear_framing);
       aborted_q <= aborted_event || (aborted_q && !status_clear_aborted);
+      dropped_q <= dropped_event || (dropped_q && !status_clear_dropped);
     end
   end
 
@@ -245,7 +251,7 @@
       ADDR_ID: read_value = ID_VALUE;
       // RESETTING holds while the abort event is on its way to ABORTED, so
       // software never reads both clear at the end of a soft reset.
-      ADDR_STATUS: read_value = {22'd0, resetting | aborted_event, queue_full, 6'd0, aborted_q, framing_q};
+      ADDR_STATUS: read_value = {22'd0, resetting | aborted_event, queue_full, 5'd0, dropped_q, aborted_q, framing_q};
       ADDR_CONFIG: read_value = 32'(ENGINES);
       ADDR_WINDOW_TILES: read_value = {23'd0, window_tiles_q};
       ADDR_DELTA: read_value = {17'd0, delta_q};
