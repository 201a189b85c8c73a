Metal-only change D1: METAL bit 0 of REVISION from 0 to 1, on release 1.2's layout.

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
