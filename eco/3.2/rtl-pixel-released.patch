--- a/rtl/nrfe_top.sv
+++ b/rtl/nrfe_top.sv
@@ -291,9 +291,33 @@
   logic [31:0] top_rdata;
   logic        top_error;
 
-  // The pclk half of the crossing is held in reset exactly while the pixel
-  // domain is, as seen from pclk, so its reset doubles as the status flag.
-  assign pixel_in_reset = ~bridge_apb_rst_n;
+  // PIXEL DOMAIN OUT OF RESET
+  // The flag stays set until the pixel domain has left reset, which takes
+  // pix_clk edges: pixel_released copies the three stages of the pixel half's
+  // reset synchronizer, but with a clear, so that it reads 0 from the raw
+  // reset until three pix_clk edges after its release, and stays 0 while
+  // pix_clk is stopped. The synchronizer into pclk has no clear, so the flag
+  // changes only on pclk edges: it sets with the pclk half's reset and clears
+  // with it at the third pclk edge after release when pix_clk runs.
+  logic [2:0] pixel_released;
+  logic       pixel_released_pclk;
+
+  always_ff @(posedge pix_clk or negedge crossing_raw_rst_n) begin
+    if (!crossing_raw_rst_n) begin
+      pixel_released <= '0;
+    end else begin
+      pixel_released <= {pixel_released[1:0], 1'b1};
+    end
+  end
+
+  sync_2ff u_pixel_released_sync (
+    .clk   (pclk),
+    .rst_n (1'b1),
+    .d     (pixel_released[2]),
+    .q     (pixel_released_pclk)
+  );
+
+  assign pixel_in_reset = ~(bridge_apb_rst_n & pixel_released_pclk);
 
   apb_slave u_apb_slave (
     .pclk           (pclk),
