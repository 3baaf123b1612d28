diff -ruN a/tb/clock_stopped_tasks.svh b/tb/clock_stopped_tasks.svh
--- a/tb/clock_stopped_tasks.svh
+++ b/tb/clock_stopped_tasks.svh
@@ -0,0 +1,108 @@
+    // PIXEL CLOCK STOPPED
+    // L_P by the specification at the model's resampler size
+    static function automatic bit [7:0] specified_latency();
+      return model.camera[0].taps == 4 ? 8'd41 : 8'd40;
+    endfunction
+
+    // A pixel-domain transfer while pix_clk is stopped must end with pslverr in its first access cycle, a read
+    // with prdata 0. One still open after STOPPED_ACCESS_LIMIT cycles is an error, and pix_clk then starts so
+    // that the run goes on.
+    static task automatic stopped_access(bit write, bit [15:0] address, bit [31:0] value, string name);
+      bit [31:0] data;
+      bit error;
+      bit aborted;
+      bit hung;
+      int access_cycles;
+      hung = 0;
+      fork
+        apb_access(write, address, value, data, error, aborted, access_cycles);
+        begin
+          wait (request_pending);
+          for (int count = 0; count < STOPPED_ACCESS_LIMIT + 2 && request_pending; count++) @(negedge pclk);
+          if (request_pending) begin
+            hung = 1;
+            fail($sformatf("%s %04h with pix_clk stopped: no pready after %0d access cycles", name, address,
+                           STOPPED_ACCESS_LIMIT));
+            pixel_clock_on = 1;
+          end
+        end
+      join
+      model.advance(cycle);
+
+      if (aborted) begin
+        fail($sformatf("%s %04h with pix_clk stopped aborted", name, address));
+      end else if (hung) begin
+        note($sformatf("%s %04h ended once pix_clk ran, after %0d access cycles: %08h pslverr %0d", name, address,
+                       access_cycles, data, error));
+      end else begin
+        if (!error || (!write && data != 0))
+          fail($sformatf("%s %04h with pix_clk stopped: %08h pslverr %0d, expected 00000000 pslverr 1", name,
+                         address, data, error));
+        if (access_cycles != 1)
+          fail($sformatf("%s %04h with pix_clk stopped answered after %0d access cycles, expected the first", name,
+                         address, access_cycles));
+      end
+    endtask
+
+    // CLOCK STOPPED RUN
+    static task automatic run_clock_stopped();
+      int run_errors;
+      real reset_ns;
+      real started;
+      run_errors = error_count;
+      if (cycle != 0 || pixel_clock_on) fail("bench: clock_stopped must run first, with pix_clk stopped from power-up");
+      scan_en = 0;
+      scan_in = 0;
+      camera_noise = 0;
+
+      // Power-up clear with pix_clk stopped
+      // The resets fall in test mode before the first clock edge, as at the normal power-up, so that the simulated
+      // clears bypass the reset stages and reach every flop. In func mode they would reach the pixel logic only
+      // through stages that load on pix_clk edges, and the first edge would compute from the start values. Func
+      // mode returns with the resets still low, once a pclk edge has loaded the pclk stages.
+      test_mode = 1;
+      pix_rst_n = 1;
+      presetn = 1;
+      #(0.5);
+      pix_rst_n = 0;
+      presetn = 0;
+      @(posedge pclk);
+      @(negedge pclk);
+      test_mode = 0;
+      wait_pclk(3);
+      pix_rst_n = 1;
+      presetn = 1;
+
+      // Both resets in func mode with pix_clk stopped
+      wait_pclk(2);
+      reset_ns = RESET_MIN_NS + real'($urandom_range(60, 0));
+      both_reset_pulse(reset_ns);
+      apb_checking = 1;
+      #(1000.0);
+
+      // The pclk side answers and shows the pixel domain in reset
+      check_read_only(STATUS_REG);
+      check_read_only(ID_REG);
+
+      // Pixel-domain transfers are refused at once. A transfer that hung has started pix_clk, and the steps after
+      // it are skipped because they would no longer find the clock stopped.
+      stopped_access(0, camera_base(0) + 16'h010, 0, "LATENCY read");
+      if (!pixel_clock_on) stopped_access(0, VIEW_LATENCY_REG, 0, "VIEW_LATENCY read");
+      if (!pixel_clock_on)
+        stopped_access(1, camera_base(0) + 16'h004, ($urandom() & TARGET_MASK) | 32'h1, "TARGET_RG write");
+      if (!pixel_clock_on) check_read_only(STATUS_REG);
+
+      // pix_clk starts and takes the pixel domain out of reset
+      started = $realtime;
+      pixel_clock_on = 1;
+      wait_pixel_flag_clear();
+      note($sformatf("clock_stopped: STATUS bit 1 read 0 %0.0f ns after pix_clk started", $realtime - started));
+      clear_sticky_status();
+
+      // Latencies from the specification, VIEW_LATENCY with three camera stages and eight stitcher stages
+      for (int camera = 0; camera < 4; camera++) model.camera[camera].latency = specified_latency();
+      model.view_latency = 11'(3 + int'(specified_latency()) + 8);
+      for (int camera = 0; camera < 4; camera++) check_read_only(camera_base(camera) + 16'h010);
+      check_read_only(VIEW_LATENCY_REG);
+      note($sformatf("run clock_stopped: %0d errors", error_count - run_errors));
+    endtask
diff -ruN a/tb/nrfe_tb.sv b/tb/nrfe_tb.sv
--- a/tb/nrfe_tb.sv
+++ b/tb/nrfe_tb.sv
@@ -18,6 +18,8 @@
   bit pix_rst_n = 1;
   bit presetn = 1;
   longint cycle = 0;                             // pix_clk rising edges since time 0
+  bit pixel_clock_on = 1;                        // clock_stopped starts with pix_clk held low
+  bit pixel_phase = 0;                           // pix_clk as it would be had it run from time 0
   realtime pix_rise_ns = 0.0;                    // time of the latest rising pix_clk edge
 
   // CAMERA PORTS
@@ -283,6 +285,7 @@
   // RESETS
   localparam real RESET_MIN_NS = 60.0;           // three pclk periods, the shortest legal reset in func
   localparam real TEST_RESET_MIN_NS = 120.0;     // the same in the test modes
+  localparam int STOPPED_ACCESS_LIMIT = 50;      // pclk cycles before a transfer with pix_clk stopped counts as hung
   int pixel_resets = 0;
   int apb_resets = 0;
   real transfer_ns;                              // an ordinary pixel-domain transfer, setup to completion
@@ -409,6 +412,7 @@
     `include "camera_tasks.svh"
     `include "reset_tasks.svh"
     `include "test_runs.svh"
+    `include "clock_stopped_tasks.svh"
     `include "apply_pair_tasks.svh"
     `include "apply_refused_tasks.svh"
     `include "window_tasks.svh"
@@ -427,6 +431,7 @@
         "reset_pix":  run_reset(0);
         "reset_apb":  run_reset(1);
         "reset_both": run_reset(2);
+        "clock_stopped": run_clock_stopped();
         "registers":  run_registers();
         "window":     run_window();
         "apply_marking": run_apply_marking();
@@ -471,7 +476,8 @@
 
     // Power-up pins
     // Driven here as well as in the bench tasks, because the simulator updates no continuous assignment from a
-    // signal that only class methods write.
+    // signal that only class methods write. clock_stopped powers up with pix_clk stopped.
+    pixel_clock_on = test_name != "clock_stopped";
     test_mode = 1;
     pix_rst_n = 1;
     presetn = 1;
@@ -479,7 +485,11 @@
              test_name, seed, pixel_period_ns, pclk_period_ns, pclk_phase_ns);
 
     fork
-      forever #(pixel_period_ns / 2.0) pix_clk = ~pix_clk;
+      forever begin
+        #(pixel_period_ns / 2.0);
+        pixel_phase = ~pixel_phase;
+        pix_clk = pixel_phase & pixel_clock_on;
+      end
       begin
         #(pclk_phase_ns);
         forever #(pclk_period_ns / 2.0) pclk = ~pclk;
