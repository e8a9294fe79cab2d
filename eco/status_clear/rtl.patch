diff --git a/rtl/aurochs_fb.sv b/rtl/aurochs_fb.sv
index 8182341..cab0aac 100644
--- a/rtl/aurochs_fb.sv
+++ b/rtl/aurochs_fb.sv
@@ -58,6 +58,7 @@ module aurochs_fb
   logic [23:0] miss_count;
   logic [7:0]  step_errors;
   logic [7:0]  packet_errors;
+  logic        counter_clear;
   logic        traffic_idle;
   logic        bist_stop;
 
@@ -116,6 +117,7 @@ module aurochs_fb
     .grid_done(grid_done),
     .bist_stop(bist_stop),
     .at_boundary(at_boundary),
+    .counter_clear(counter_clear),
     .packet_errors(packet_errors)
   );
 
@@ -167,6 +169,7 @@ module aurochs_fb
     .bist_running(bist_running),
     .bist_finished(bist_finished),
     .idle(sequencer_idle),
+    .counter_clear(counter_clear),
     .step_errors(step_errors)
   );
 
@@ -356,6 +359,7 @@ module aurochs_fb
     .frame_ready(frame_ready),
     .beat_sent(beat_sent),
     .slice_arrived(slice_arrived),
+    .counter_clear(counter_clear),
     .miss_count(miss_count)
   );
 
@@ -386,6 +390,7 @@ module aurochs_fb
     .miss_count(miss_count),
     .step_errors(step_errors),
     .packet_errors(packet_errors),
+    .counter_clear(counter_clear),
     .test_mode(test_mode)
   );
 
diff --git a/rtl/fb_frame_out.sv b/rtl/fb_frame_out.sv
index 7f8a569..7043602 100644
--- a/rtl/fb_frame_out.sv
+++ b/rtl/fb_frame_out.sv
@@ -17,6 +17,7 @@ module fb_frame_out #(
   output logic          beat_sent,
   output logic          slice_arrived,
 
+  input  logic          counter_clear,
   output logic [23:0]   miss_count
 );
 
@@ -117,7 +118,8 @@ module fb_frame_out #(
 
   logic [24:0] miss_next;
 
-  assign miss_next = {1'b0, miss_count} + {16'b0, miss_total};
+  // A BLOCK_STATUS snapshot load restarts the count from the misses added in its cycle
+  assign miss_next = {1'b0, counter_clear ? 24'd0 : miss_count} + {16'b0, miss_total};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/fb_ingest.sv b/rtl/fb_ingest.sv
index 656e845..f326889 100644
--- a/rtl/fb_ingest.sv
+++ b/rtl/fb_ingest.sv
@@ -38,6 +38,7 @@ module fb_ingest
 
   input  logic                bist_stop,
   output logic                at_boundary,
+  input  logic                counter_clear,
   output logic [7:0]          packet_errors
 );
 
@@ -335,10 +336,12 @@ module fb_ingest
     end
   end
 
-  // Count malformed headers
+  // Count malformed headers, from the one of this cycle when a BLOCK_STATUS snapshot is loaded
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       packet_errors <= '0;
+    end else if (counter_clear) begin
+      packet_errors <= {7'd0, is_bad};
     end else if (is_bad && packet_errors != 8'hff) begin
       packet_errors <= packet_errors + 8'd1;
     end
diff --git a/rtl/fb_sequencer.sv b/rtl/fb_sequencer.sv
index 335263e..e98bf69 100644
--- a/rtl/fb_sequencer.sv
+++ b/rtl/fb_sequencer.sv
@@ -45,6 +45,7 @@ module fb_sequencer
   input  logic                bist_finished,
 
   output logic                idle,
+  input  logic                counter_clear,
   output logic [7:0]          step_errors
 );
 
@@ -99,6 +100,8 @@ module fb_sequencer
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       step_errors <= '0;
+    end else if (counter_clear) begin
+      step_errors <= {7'd0, strobe_error};
     end else if (strobe_error && step_errors != 8'hff) begin
       step_errors <= step_errors + 8'd1;
     end
diff --git a/rtl/fb_tap.sv b/rtl/fb_tap.sv
index 3bd611e..47f1d10 100644
--- a/rtl/fb_tap.sv
+++ b/rtl/fb_tap.sv
@@ -8,6 +8,7 @@ module fb_tap (
   output logic        tap_tdo,
   output logic        start_level,
   output logic        snapshot_request,
+  output logic        snapshot_clears_counters,
   input  logic        snapshot_ack,
   output logic        snapshot_ack_seen,
   input  logic        snapshot_live,
@@ -138,6 +139,19 @@ module fb_tap (
   // its release.
   assign snapshot_valid = snapshot_live && (snapshot_ack_seen == snapshot_request);
 
+  // Note whether the open status request clears the block counters. It is written with every toggle and cleared once its snapshot is
+  // captured or the TAP is reset, so that a request reopened by rst_n after the capture clears nothing. It changes at no other time, and
+  // never while the acknowledge differs from the request.
+  always_ff @(posedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      snapshot_clears_counters <= 1'b0;
+    end else if (state == UPDATE_IR && status_selected) begin
+      snapshot_clears_counters <= (instruction_shift == BLOCK_STATUS);
+    end else if (snapshot_valid && (state == CAPTURE_DR || state == TEST_LOGIC_RESET)) begin
+      snapshot_clears_counters <= 1'b0;
+    end
+  end
+
   // Select the capture value
   always_comb begin
     case (instruction)
diff --git a/rtl/fb_test.sv b/rtl/fb_test.sv
index 053aea8..6585d70 100644
--- a/rtl/fb_test.sv
+++ b/rtl/fb_test.sv
@@ -23,18 +23,27 @@ module fb_test (
   input  logic [23:0] miss_count,
   input  logic [7:0]  step_errors,
   input  logic [7:0]  packet_errors,
+  output logic        counter_clear,
   input  logic        test_mode
 );
 
   logic start_level_tck;
   logic start_level;
   logic snapshot_request;
+  logic snapshot_clears_counters;
+  logic snapshot_clears_seen;
+  logic snapshot_clears_delayed;
   logic snapshot_request_seen;
+  logic snapshot_request_delayed;
   logic snapshot_ack;
   logic snapshot_ack_seen;
   logic snapshot_echo;
+  logic snapshot_echo_delayed;
   logic snapshot_load;
   logic [2:0] release_age;
+  logic release_load;
+  logic release_loaded;
+  logic crossing_settled;
   logic snapshot_loaded;
   logic snapshot_live;
   logic status_copy;
@@ -61,6 +70,7 @@ module fb_test (
     .tap_tdo(tap_tdo),
     .start_level(start_level_tck),
     .snapshot_request(snapshot_request),
+    .snapshot_clears_counters(snapshot_clears_counters),
     .snapshot_ack(snapshot_ack),
     .snapshot_ack_seen(snapshot_ack_seen),
     .snapshot_live(snapshot_live),
@@ -128,20 +138,46 @@ module fb_test (
     .q(snapshot_echo)
   );
 
+  // Synchronize the kind of request
+  fb_sync2 #(
+    .RESET_VALUE(1'b0)
+  ) u_kind_sync (
+    .clk(clk),
+    .rst_n(rst_n),
+    .d(snapshot_clears_counters),
+    .q(snapshot_clears_seen)
+  );
+
+  // Keep the synchronized request, kind and echo of the cycle before
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      snapshot_request_delayed <= 1'b0;
+      snapshot_clears_delayed <= 1'b0;
+      snapshot_echo_delayed <= 1'b1;
+    end else begin
+      snapshot_request_delayed <= snapshot_request_seen;
+      snapshot_clears_delayed <= snapshot_clears_seen;
+      snapshot_echo_delayed <= snapshot_echo;
+    end
+  end
+
+  // Act on the request and its kind only when both held for a cycle. They change at one tck edge and can resolve one clk edge apart in
+  // their own synchronizers, so a change of either may be seen while the other is still old. Two equal cycles of both show one request.
+  assign crossing_settled = (snapshot_request_seen == snapshot_request_delayed) && (snapshot_clears_seen == snapshot_clears_delayed);
+
   // Serve a new request once the tck side has seen the last acknowledge
-  assign snapshot_load = (snapshot_request_seen != snapshot_ack) && (snapshot_echo == snapshot_ack);
+  assign snapshot_load = crossing_settled && (snapshot_request_delayed != snapshot_ack) && (snapshot_echo_delayed == snapshot_ack);
 
   // Acknowledge a request with the load
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       snapshot_ack <= 1'b0;
     end else if (snapshot_load) begin
-      snapshot_ack <= snapshot_request_seen;
+      snapshot_ack <= snapshot_request_delayed;
     end
   end
 
-  // Load once after every release of rst_n, in the third cycle, because the start level's synchronizer shows its reset value of 1
-  // until then
+  // Count the cycles after every release of rst_n
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       release_age <= '0;
@@ -150,8 +186,24 @@ module fb_test (
     end
   end
 
-  assign snapshot_loaded = release_age[2];
-  assign status_copy = snapshot_load || (release_age[1] && !release_age[2]);
+  // Load once after every release of rst_n, from the fourth cycle on, in the first cycle in which the request and the kind have settled.
+  // The start level's synchronizer shows its reset value of 1 until the third cycle, and the delayed copies hold a sample taken after
+  // the release from the fourth.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      release_loaded <= 1'b0;
+    end else if (release_load) begin
+      release_loaded <= 1'b1;
+    end
+  end
+
+  assign release_load = release_age[2] && !release_loaded && crossing_settled;
+  assign snapshot_loaded = release_loaded;
+  assign status_copy = snapshot_load || release_load;
+
+  // Clear the block counters with the load that answers a BLOCK_STATUS request. After rst_n, a request whose toggle equals the
+  // cleared acknowledge is answered by the load after the release, and no later load serves it.
+  assign counter_clear = snapshot_clears_seen && (snapshot_load || (release_load && (snapshot_request_seen == snapshot_ack)));
 
   // Tell the tck side that the holding registers were loaded since the last rst_n. rst_n clears this synchronizer at once, so no
   // capture during or after a reset takes a snapshot from before it.
