Metal-only change D3: on a layout built with the late staging copy (tests/faults/staging_copy_late.patch), the copy is made in the cycle of the job start again and METAL bit 0 of REVISION is set to 1.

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
@@ -752,9 +752,7 @@
 
   assign start_job      = start_ready && room;
   assign issue_now      = start_job || (current_active && room);
-  always_ff @(posedge clk) begin
-    reference_load <= start_job && head_staged;
-  end
+  assign reference_load = start_job && head_staged;
   assign queue_pop      = start_job;
   assign loop_hold      = (start_ready || current_active) && !room;
 
