diff -ru a/rtl/rmm.sv b/rtl/rmm.sv
--- a/rtl/rmm.sv
+++ b/rtl/rmm.sv
@@ -187,6 +187,7 @@
   logic [WATCH_CHANNELS-1:0][WINDOW_WIDTH-1:0]  peak_sum;
   logic [WATCH_CHANNELS-1:0]                    in_burst;
   logic [WATCH_CHANNELS-1:0]                    event_held;
+  logic [WATCH_CHANNELS-1:0]                    start_decided;
   logic [4:0]                                   events_dropped;
   logic [1:0]                                   words_dropped;
   logic [FRAMES_WIDTH+1:0]                      frames_dropped;
@@ -222,6 +223,7 @@
     .peak_sum             (peak_sum),
     .in_burst             (in_burst),
     .event_held           (event_held),
+    .start_decided        (start_decided),
     .count_enable         (count_enable),
     .burst_enable         (burst_enable),
     .bin_period           (bin_period),
@@ -281,6 +283,7 @@
     .peak_sum             (peak_sum),
     .in_burst             (in_burst),
     .event_held           (event_held),
+    .start_decided        (start_decided),
     .events_dropped       (events_dropped)
   );
 
diff -ru a/rtl/rmm_burst.sv b/rtl/rmm_burst.sv
--- a/rtl/rmm_burst.sv
+++ b/rtl/rmm_burst.sv
@@ -34,6 +34,7 @@
   output logic [WATCH_CHANNELS-1:0][WINDOW_WIDTH-1:0]       peak_sum,
   output logic [WATCH_CHANNELS-1:0]                         in_burst,
   output logic [WATCH_CHANNELS-1:0]                         event_held,
+  output logic [WATCH_CHANNELS-1:0]                         start_decided,
   output logic [4:0]                                        events_dropped
 );
 
@@ -221,6 +222,7 @@
       .in_burst        (in_burst[c]),
       .event_held      (event_held[c]),
       .event_dropped   (channel_dropped[c]),
+      .start_decided   (start_decided[c]),
       .event_take      (event_take[c]),
       .event_end       (held_end[c]),
       .event_window    (held_window[c]),
diff -ru a/rtl/rmm_burst_channel.sv b/rtl/rmm_burst_channel.sv
--- a/rtl/rmm_burst_channel.sv
+++ b/rtl/rmm_burst_channel.sv
@@ -31,6 +31,7 @@
   output logic                         in_burst,
   output logic                         event_held,
   output logic                         event_dropped,
+  output logic                         start_decided,
 
   input  logic                         event_take,
   output logic                         event_end,
@@ -178,6 +179,7 @@
   assign peak_update = decide_step & judged & in_burst & above_peak;
   assign burst_end = decide_step & judged & in_burst & below_end;
   assign burst_event = burst_start | burst_end;
+  assign start_decided = burst_start;
   assign peak_next = peak_update ? window_sum : peak_sum;
   assign peak_time_next = peak_update ? boundary_time : peak_time;
 
diff -ru a/rtl/rmm_pkg.sv b/rtl/rmm_pkg.sv
--- a/rtl/rmm_pkg.sv
+++ b/rtl/rmm_pkg.sv
@@ -110,7 +110,7 @@
   localparam int SLICE_SCALE_BASE = 10;         // scale = max(0, slice_shift - 10)
 
   // REGISTER MAP
-  localparam logic [31:0] ID_VALUE = 32'h524D_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h524D_4D02;  // ECO 1: revision 2
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CONTROL = 12'h001;
diff -ru a/rtl/rmm_regs.sv b/rtl/rmm_regs.sv
--- a/rtl/rmm_regs.sv
+++ b/rtl/rmm_regs.sv
@@ -28,6 +28,7 @@
   input  logic [WATCH_CHANNELS-1:0][WINDOW_WIDTH-1:0]  peak_sum,
   input  logic [WATCH_CHANNELS-1:0]                    in_burst,
   input  logic [WATCH_CHANNELS-1:0]                    event_held,
+  input  logic [WATCH_CHANNELS-1:0]                    start_decided,
 
   output logic                                         count_enable,
   output logic                                         burst_enable,
@@ -492,6 +493,47 @@
     answer <= {address, read_tag[READ_STAGES], late_result};
   end
 
+  // BURST SEEN FLAGS (ECO 1)
+  // Each channel's flag is set by every start decision of that channel and
+  // cleared by a read of its CHANNEL_STATUS in the cycle in which the
+  // response enters the queue. The answer register holds the read then, so
+  // the flag is put into bit 2 on the queue's input, and the value returned
+  // is the value cleared. A start in that cycle sets the flag again, and a
+  // read that finds the queue full clears nothing. The flags take the
+  // free-running clock, since a start must set them in any cycle.
+  logic [CFG_ADDRESS_WIDTH-1:0] answer_address;
+  logic [CHANNEL_WIDTH-1:0]     answer_channel;
+  logic                         answer_status;
+  logic [WATCH_CHANNELS-1:0]    burst_seen;
+  logic                         answer_seen;
+  logic [ENTRY_WIDTH-1:0]       entry_data;
+
+  assign answer_address = answer[ENTRY_WIDTH-1 -: CFG_ADDRESS_WIDTH];
+  assign answer_channel = answer_address[7:4];
+  assign answer_status = (answer_address[11:8] == ADDR_CHANNEL_BASE[11:8])
+                         && (32'(answer_channel) < WATCH_CHANNELS)
+                         && (answer_address[3:0] == CHANNEL_STATUS);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      burst_seen <= '0;
+    end else begin
+      for (int c = 0; c < WATCH_CHANNELS; c++) begin
+        burst_seen[c] <= start_decided[c]
+                         | (burst_seen[c] & ~(push & answer_status & (answer_channel == CHANNEL_WIDTH'(c))));
+      end
+    end
+  end
+
+  always_comb begin
+    answer_seen = 1'b0;
+    for (int c = 0; c < WATCH_CHANNELS; c++) begin
+      answer_seen |= answer_status & (answer_channel == CHANNEL_WIDTH'(c)) & burst_seen[c];
+    end
+    entry_data = answer;
+    entry_data[2] = answer[2] | answer_seen;
+  end
+
   assign pop = response_valid & response_ready;
   assign push = answer_valid & (count != 3'(RESPONSE_QUEUE_DEPTH));
   assign response_dropped = answer_valid & (count == 3'(RESPONSE_QUEUE_DEPTH));
@@ -526,7 +568,7 @@
     );
 
     always_ff @(posedge entry_clk) begin
-      entry <= answer;
+      entry <= entry_data;
     end
 
     assign queue[e] = entry;
