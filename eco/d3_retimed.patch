Metal-only change D3, second attempt: on a layout built with the late staging copy (tests/faults/staging_copy_late.patch), the late register stays as the root of the reference file's load enables and loads the next cycle's job start with a staged head, formed from the next state of the registers behind the job start. METAL bit 0 of REVISION is set to 1.

--- a/rtl/irec.sv
+++ b/rtl/irec.sv
@@ -194,6 +194,7 @@
     .skip_picture       (skip_picture),
     .abandon            (abandon),
     .rline_level        (rline_level),
+    .rline_level_next   (rline_level_next),
     .fetch_valid        (fetch_valid),
     .fetch_ready        (fetch_ready),
     .fetch_x            (fetch_x),
@@ -232,6 +233,7 @@
 
   residual_t [LANES-1:0] rline_data;
   logic                  rline_pop;
+  logic [4:0]            rline_level_next;
   logic                  marker_error;
   logic                  picture_mismatch;
   logic                  residual_aligning;
@@ -257,6 +259,7 @@
     .skip_picture     (skip_picture),
     .abandon          (abandon),
     .rline_level      (rline_level),
+    .rline_level_next (rline_level_next),
     .rline_data       (rline_data),
     .rline_pop        (rline_pop),
     .marker_error     (marker_error),
--- a/rtl/irec_pkg.sv
+++ b/rtl/irec_pkg.sv
@@ -28,7 +28,7 @@
   // Each bit of the metal revision is a kept tie cell in irec_registers, so
   // a metal-only change can rewire it.
   localparam logic [7:0] REVISION_BASE  = 8'h12;
-  localparam logic [7:0] REVISION_METAL = 8'h00;
+  localparam logic [7:0] REVISION_METAL = 8'h01;
 
   typedef logic [SAMPLE_BITS-1:0]   sample_t;
   typedef logic [RESIDUAL_BITS-1:0] residual_t;
--- a/rtl/irec_residual.sv
+++ b/rtl/irec_residual.sv
@@ -25,6 +25,7 @@
 
   // Residual lines
   output logic [4:0]                rline_level,
+  output logic [4:0]                rline_level_next,
   output residual_t [LANES-1:0]     rline_data,
   input  logic                      rline_pop,
 
@@ -656,7 +657,8 @@
     head <= head_next;
   end
 
-  assign rline_level = fifo_count;
+  assign rline_level      = fifo_count;
+  assign rline_level_next = reset_n ? fifo_count + 5'(fifo_push) - 5'(rline_pop) : '0;
   assign rline_data  = head;
 
   // ===========================================================================
--- a/rtl/irec_sequencer.sv
+++ b/rtl/irec_sequencer.sv
@@ -23,6 +23,7 @@
   input  logic                           skip_picture,
   input  logic                           abandon,
   input  logic     [4:0]                 rline_level,
+  input  logic     [4:0]                 rline_level_next,
 
   // Reference preparation
   output logic                           fetch_valid,
@@ -752,8 +753,49 @@
 
   assign start_job      = start_ready && room;
   assign issue_now      = start_job || (current_active && room);
+  // The copy into the reference file is taken from a register, which loads
+  // the next cycle's job start with a staged head. That start is formed from
+  // the next state of the registers behind start_job, as if no job starts
+  // now, because a job that starts now leaves fetch_complete low.
+  entry_t                 head_written;
+  logic [2:0]             flight_kept;
+  logic                   level_if_idle;
+  logic                   level_if_issue;
+  logic [TILE_CREDIT-1:0] tiles_if_idle;
+  logic [TILE_CREDIT-1:0] tiles_if_issue;
+  logic                   start_common;
+  logic                   start_after_issue;
+  logic                   start_after_idle;
+
+  assign head_written = (queue_push && queue_tail == queue_head) ? decoded : head;
+
+  always_comb begin
+    flight_kept = 3'(issue_valid);
+    for (int k = 0; k < 5; k++) begin
+      flight_kept = flight_kept + 3'(flight[k]);
+    end
+  end
+
+  assign level_if_idle  = rline_level_next > 5'(flight_kept);
+  assign level_if_issue = rline_level_next > 5'(flight_kept) + 5'd1;
+  assign tiles_if_idle  = tiles_free + TILE_CREDIT'(output_release);
+  assign tiles_if_issue = tiles_free + TILE_CREDIT'(output_release)
+                        - TILE_CREDIT'(current_segment[TILE_BITS-1:0] == '0);
+
+  assign start_common = reset_n
+                     && (queue_count != 4'd0 || queue_push)
+                     && (head_written.left_staged || head_written.above_staged)
+                     && (fetch_complete || (fetch_done && fetch_sent))
+                     && (previous_reached || flight_last[6] || flight_last[5]);
+
+  // A running job issues when room is high and ends on its last segment.
+  // An idle sequencer issues nothing unless a job starts.
+  assign start_after_issue = room && current_segment == current_last
+                          && level_if_issue && tiles_if_issue != '0;
+  assign start_after_idle  = !start_job && level_if_idle && tiles_if_idle != '0;
+
   always_ff @(posedge clk) begin
-    reference_load <= start_job && head_staged;
+    reference_load <= start_common && (current_active ? start_after_issue : start_after_idle);
   end
   assign queue_pop      = start_job;
   assign loop_hold      = (start_ready || current_active) && !room;
