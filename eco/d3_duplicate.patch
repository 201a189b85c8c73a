Metal-only change D3, third attempt: on a layout built with the late staging copy (tests/faults/staging_copy_late.patch), the reference file's load is formed again in the job-start cycle by a shallow cone of its own from the registers behind the job start, beside the late register, which is left unread. METAL bit 0 of REVISION is set to 1.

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
--- a/rtl/irec_sequencer.sv
+++ b/rtl/irec_sequencer.sv
@@ -752,9 +752,13 @@
 
   assign start_job      = start_ready && room;
   assign issue_now      = start_job || (current_active && room);
-  always_ff @(posedge clk) begin
-    reference_load <= start_job && head_staged;
-  end
+  // The copy into the reference file is formed again from the registers
+  // behind the job start, in a cone of its own beside the late register,
+  // which is left unread. A job that starts with a staged head has the
+  // position 0, and fetch_complete is set only while the queue holds a head.
+  assign reference_load = head_staged && !current_active && fetch_complete
+                       && (previous_reached || flight_last[6])
+                       && rline_level > 5'(residual_flight) && tiles_free != '0;
   assign queue_pop      = start_job;
   assign loop_hold      = (start_ready || current_active) && !room;
 
