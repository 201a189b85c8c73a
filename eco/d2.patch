Metal-only change D2: on a layout built with the realignment fault (tests/faults/picture_realign_removed.patch), the picture number compare is restored and METAL bit 0 of REVISION is set to 1.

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
@@ -117,7 +117,7 @@
   assign entry_job_log2_height = (alloc.split == 3'd1 || alloc.split == 3'd3 || alloc.split == 3'd4)
                                ? alloc.log2_height - 3'd2 : alloc.log2_height;
   assign entry_beats_log2      = 4'(alloc.log2_width) + 4'(alloc.log2_height) - 4'd3;
-  assign picture_distance      = 4'd0;
+  assign picture_distance      = alloc.picture - res_picture;
 
   assign start_cu   = !align_state && !cu_active && alloc_valid && !alloc.picture_start
                    && !slot_full[write_slot];
