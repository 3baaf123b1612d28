--- a/rtl/nrfe_camera.sv
+++ b/rtl/nrfe_camera.sv
@@ -1,6 +1,7 @@
 // Camera partition: correction, gain learning, line delay and resampling of one camera.
 module nrfe_camera #(
-  parameter int TAPS = 4
+  // Release 4.0, the two-tap derivative: linear resampling, L_P = 40
+  parameter int TAPS = 2
 ) (
   input  logic        pix_clk,
   input  logic        pix_rst_n,
--- a/rtl/nrfe_top.sv
+++ b/rtl/nrfe_top.sv
@@ -41,7 +41,7 @@
   // default TAPS, because a constant can't be read across the partition
   // boundary. The check at the end compares it with the partition in
   // simulation.
-  localparam int PARTITION_TAPS = 4;
+  localparam int PARTITION_TAPS = 2;     // release 4.0: the two-tap partition
   localparam int PARTITION_LATENCY = 2 + 5 + 4 + ((PARTITION_TAPS == 4) ? 29 : 28) + 1;   // input, correction, line delay, resampler, output
   localparam int CAMERA_STAGES = 3;      // port, middle and partition edge registers
   localparam int STITCHER_STAGES = 8;    // input, five blend stages, east middle and port registers
