diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -23,9 +23,15 @@
 Each run is chosen with ``+test=NAME``, and ``+seed=N`` changes its random
 stimulus. ``+then=NAME`` runs a second test after the first in the same
 simulation, from its own resets. The sign-off takes twelve runs at most, so
-its run list gives ``window`` after ``edges`` and ``apply_marking`` after
-``registers``. All fourteen runs together take about 22 s in the simulator,
-each compiled on its own.
+its run list gives ``window`` after ``edges``, ``apply_marking`` after
+``registers`` and ``two_taps`` after ``apply``. All fifteen runs together take
+about 23 s in the simulator, each compiled on its own.
+
+The model starts at two taps, as release 4.0 is built. Every run but
+``two_taps`` also predicts each line at the other size, and takes the size
+that the first view pixel telling them apart shows, so those runs pass on
+both sizes. ``two_taps`` holds the size, L_P and VIEW_LATENCY at the values
+that the specification gives for two taps.
 
 Runs
 ----
@@ -110,10 +116,12 @@
        start is ignored and view B's accepted
    * - ``reset_apb``
      - ``presetn`` at 36 points of a transfer with lines running, and during
-       table accesses that wait behind a line
+       table accesses that wait behind a line. Last, 40 table reads on idle
+       tables, each cut one ``pix_clk`` cycle later than the one before
      - a cut write is whole or absent, the first access after release is
        served, a partition drops a cut table access and answers the next
-       register read at once
+       register read at once, also when the cut falls in the cycles in which
+       the partition reads the table
    * - ``reset_both``
      - both resets together from a random start, then lines in test mode,
        and a test-mode pixel reset whose last clock edge takes a line start
@@ -124,6 +132,14 @@
      - reset values, read-back, refused values, counter clears. Every counter
        is read after each clear and after a shadow write, so a clear changes
        its own register only, and both high writes commit the staged low half
+   * - ``two_taps``
+     - map offsets of 22 to 23 pixels either way and the limits of the
+       two-tap clamp, lines at several gaps and pair skews, new DELAY values
+       and overlaps applied, and a refused line start in the verdict cycle
+       of a passing window and one cycle after it
+     - LATENCY 40 and VIEW_LATENCY 51, views against the model at two taps
+       with every view line start 51 cycles after its left camera's, and
+       APPLY after the verdict (cases below)
 
    * - ``window``
      - 47 lines after one reset, at gaps from 1,024 to about 2,200 cycles,
@@ -636,6 +652,126 @@
 and passes only when the assertion fires exactly once. The forced line also
 sends an extra view line, so that run fails as a bench run.
 
+Two taps
+--------
+
+Release 4.0 builds ``nrfe_camera`` with TAPS = 2. By the specification
+(Resampler, Partition pipeline, Apply) this changes three things at the ports.
+
+- The offset clamp is [-23 x 256, 23 x 256 - 1] instead of [-22 x 256,
+  22 x 256 - 1], so an offset of 22 to 23 pixels is resampled where the
+  four-tap partition clamps it. The taps of output j still lie on pixels
+  j - 23 to j + 23, the 47 window entries.
+- L_P is 40 (the resampler takes 28 cycles), so LATENCY reads 40 and
+  VIEW_LATENCY 3 + 40 + 8 = 51. The latency is still the same for every
+  setting and line timing.
+- A marked line start reaches the stitcher's input registers 1 + L_P + 1 =
+  42 cycles after it is seen, so a window's verdict falls in cycle T0 + 107
+  and APPLY reads 0 from T0 + 108.
+
+The ``two_taps`` run
+~~~~~~~~~~~~~~~~~~~~
+
+It follows ``apply`` in the sign-off's list. After its resets it reads
+LATENCY on all four partitions and VIEW_LATENCY, which must read 40 and 51,
+and from then on the model uses those values and two taps, whatever the
+registers and outputs say. An earlier run of the same simulation that found
+four taps is an error.
+
+.. list-table::
+   :header-rows: 1
+
+   * - step
+     - stimulus
+     - checks
+   * - reach
+     - gain words of pixels 32 to 159 on every camera, and maps whose outputs
+       56 to 135 cycle through eight offsets: 23 x 256 - 1, -23 x 256,
+       22 x 256 plus a random phase, -22 x 256 - 1 less a random phase,
+       22 x 256, -22 x 256 - 1, 0x7FFF and 0x8000. Four lines at gaps of
+       1,024, 1,025, 1,500 and 2,047 cycles, with view A's right camera and
+       view B's left camera 0, 21, 42 and 63 cycles late
+     - every view pixel against the model at two taps. The bench fails when
+       a camera has fewer than 60 output colors in these lines whose two-tap
+       value differs from the value with the offset clamped at 22 pixels
+       (each camera has about 940 of the 960)
+   * - latency
+     - new DELAY values on every camera and overlaps 64 and 17, applied with
+       APPLY, then three lines at gaps of 1,088 to 1,688 cycles with pair
+       skews of 4 to 64
+     - every view line start exactly 51 cycles after its left camera's line
+       start, as in the reach lines. LATENCY and VIEW_LATENCY read again
+   * - verdict
+     - ``apply_refused`` case 9 with the verdict from L_P = 40: a refused
+       line start on view A's right camera in the verdict cycle, 107 cycles
+       into a passing window, and on view B's one cycle later
+     - view A opens the window again and stays armed past the first verdict,
+       view B is disarmed. Both views show dd1, ll1
+
+On release 3.1's RTL the run fails (``make eco-bench-3.1``): LATENCY reads
+41 and VIEW_LATENCY 52, the ``apply`` run before it finds four taps, and
+every view line comes one cycle later than the run expects. No error comes
+before ``two_taps`` starts, and every other run passes. Because the latency
+fails first there, each step was also seen to fail alone on release 4.0's
+RTL with one fault: the resampler's reach set to 22 pixels fails the reach
+lines, and a verdict one cycle late fails the verdict step (APPLY reads 3
+where view B must be disarmed).
+
+Earlier cases under release 4.0
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The other runs take the size from the outputs and L_P from LATENCY, so their
+expected lines follow release 4.0 without a change. These cases change by
+design.
+
+- ``edges`` pattern 2 and the ``window`` maps with the exact limits: offsets
+  22 x 256 and 23 x 256 - 1, -22 x 256 - 1 and -23 x 256 are now resampled,
+  and 0x7FFF and 0x8000 clamp to 23 x 256 - 1 and -23 x 256. Pattern 0 gives
+  tap -1 weight before pixel 0 only at four taps, because two taps have no
+  tap -1. The tap at j + n is still clamped to pixel 0 there.
+- Every run: view line starts come 51 cycles after the left camera's line
+  start instead of 52.
+- ``apply_refused`` case 8: the lone line start comes D = 108 cycles before
+  the pair at L_P = 41. It now comes in the verdict cycle at any L_P (107
+  cycles before the pair at L_P = 40), so the pair still opens the window
+  again in its own verdict cycle. At a fixed 108 the pair would find the
+  verdict taken and open a new window, with the same lines and APPLY values.
+- ``apply_refused`` case 9: L = 108 and 109 on view A and 109 and 107 on view
+  B become the verdict cycle, one cycle after it and one before it (107, 108
+  and 108, 106 at L_P = 40). At a fixed 108 a refused start would find the
+  view disarmed at L_P = 40 and APPLY would read 0 after the first verdict,
+  and no case would start in the verdict cycle.
+- ``apply_refused`` cases 6 and 7: the late line starts at L = 108 and 109
+  lie 105 to 107 cycles after the partner's marked start, within the verdict
+  at L_P = 40, so they still open the window again and the lines are
+  unchanged. View B's at L = 109 now falls in the verdict cycle itself.
+- ``apply_refused`` case 12: W is 106, 107 and 108 at L_P = 40 for the cycles
+  before, in and after the verdict.
+- ``apply_marking``: the calibration takes the first cycle with APPLY at 0 as
+  T0 + 108 at L_P = 40, and the timed reads sample T0 + 107 and T0 + 108.
+  The calibration at equal line starts would hide a verdict one cycle late,
+  which the verdict case of ``two_taps`` finds. View B of case 5 starts its
+  pair in the stray window's verdict cycle, 107 cycles after the stray. View
+  A of case 11 puts the stray 107 cycles after the pair, now in the verdict
+  cycle itself, so it still opens the window again, and the verdict falls
+  at F + 278.
+- ``apply_pair`` reads APPLY 128 cycles after the pair's second line start,
+  after the verdict at either L_P, and is unchanged.
+
+Partition latency
+~~~~~~~~~~~~~~~~~
+
+The view ports show only the sum 3 + L_P + 8. tb/partition_latency.sv
+asserts at the partition ports that every ``out_line_start`` comes exactly
+40 cycles after a ``cam_line_start`` of the same partition, and counts the
+output line starts it checked. Like tb/resampler_starts.sv it reaches inside
+the design, so it is bound into the bench only in the simulator.
+``make tb-r4-bench`` runs every run of release 4.0's sign-off list with both
+modules, and passes only when every run passes, neither module fires and
+each partition had line starts to check. ``make tb-r4-latency-bad`` binds
+the latency module into release 3.1's own bench and sources, at L_P = 41,
+and passes only when it fires.
+
 Mutant survivors
 ----------------
 
@@ -789,6 +925,87 @@
        as the condition of the line count (two mutants)
      - no port can show it
 
+The bench of release 4.0 was checked against the default draws of the
+two-tap partition and top and their draws with seeds 2 and 3. Its survivors
+are these.
+
+.. list-table::
+   :header-rows: 1
+
+   * - draw
+     - mutant
+     - answer
+   * - top, default
+     - ``sram_256x32`` ``~read`` stuck at 1 in ``write_granted`` (map)
+     - no port can show it
+   * - top, default
+     - ``camera_input`` ``line_refused`` without reset
+     - no port can show it
+   * - top, default
+     - ``resampler`` ``word_valid`` stuck at 0 in ``pipe_enable``
+     - no port can show it
+   * - top, seed 2
+     - ``resampler`` bit 5 of ``offset`` stuck at 1 in the upper offset
+       clamp, ``correction`` ``valid_2`` stuck at 1 in ``pipe_enable``,
+       ``config_bridge`` acknowledge synchronizer output without reset, and
+       ``resampler`` ``line_active`` stuck at 1 in ``window_enable``
+     - no port can show them (the two-tap limit 23 x 256 - 1 also has its low
+       eight bits set)
+   * - top, seed 2
+     - ``camera_config`` bit 15 of ``line_count`` stuck at 0 in its increment
+     - not reached, as before
+   * - partition, default
+     - ``camera_config`` ``read_phase == 2`` stuck at 0 in the state logic,
+       ``register_index == 6`` inverted in ``clear_drops``, and
+       ``camera_input`` ``line_malformed`` and ``resampler``
+       ``select_valid`` without reset
+     - no port can show them, as in release 2.0's partition draw
+   * - partition, seed 2
+     - ``camera_config`` bit 1 of the next state inverted where TABLE_READ
+       returns to IDLE
+     - killed by ``reset_apb`` (table reads cut in each cycle). The state
+       stays in TABLE_READ after a cut read, and the next request of the
+       partition gets a table word as its answer
+   * - partition, seed 2
+     - ``camera_config`` bit 6 of the constant 16'hFFFF inverted in the
+       ``drop_count`` limit, and ``wb_dropped && (drop_count != 16'hFFFF)``
+       stuck at 0
+     - no port can show it
+   * - top, seed 3
+     - ``config_bridge`` request synchronizer output and ``camera_pipe``
+       ``middle_line_start`` without reset, ``stitcher`` bit 2 of the
+       product sum stuck at 1, ``correction`` ``valid_2`` stuck at 1 in
+       ``pipe_enable``, and ``camera_config`` ``request_valid`` stuck at 0 in
+       leaving DONE
+     - no port can show them, as in release 2.0's draws
+   * - partition, seed 3
+     - ``camera_config`` bit 12 of ``drop_count`` stuck at 0 in its
+       increment, and ``correction`` ``dropped_odd`` stuck at 0 in
+       ``wb_valid``
+     - no port can show them: no write-back meets a pixel read on accepted
+       lines, so no write-back is dropped
+   * - partition, seed 3
+     - ``camera_config`` table timeout (``wait_count`` at its last value)
+       stuck at 0
+     - no port can show it: accepted lines leave the tables idle in every
+       line period, so a table access never waits 1,024 cycles
+   * - partition, seed 3
+     - ``resampler`` ``window_enable`` stuck at 1 in ``entry_write``
+     - no port can show it, as in release 3.0's draw
+   * - partition, seed 3
+     - ``gain_update`` ``valid_6``, ``resampler`` ``out_valid``,
+       ``camera_config`` ``request_valid`` and ``line_delay`` ``s1_first``
+       without reset
+     - not killed. They belong to the class of the flops without reset
+       below, whose stage before them is held in reset, but they have not
+       been worked through one by one
+   * - partition, seed 2
+     - ``resampler`` ``select_first`` without reset
+     - not killed. The flag is high for one cycle a line, and a pixel reset
+       in that cycle would leave it set into the first cycle after release,
+       with ``tap_valid`` low. No run resets in that cycle, and whether a
+       port can then show it has not been worked out
+
 Mutants no port can show
 ------------------------
 
@@ -846,6 +1063,8 @@
 - ``camera_config`` ``register_index == 6`` inverted in ``clear_drops``:
   WB_DROPS stays 0 because no write-back can meet a pixel read on lines that
   ``camera_input`` accepts, so clearing it on other writes changes nothing.
+  For the same reason a changed saturation limit of ``drop_count``, or a
+  count that never steps, changes nothing.
 - ``camera_config`` ``!request_valid`` match inverted in the ``wait_count``
   logic: the count only serves the 1,024-cycle table timeout, which accepted
   lines never reach because the tables go idle in every line period.
diff -ruN a/tb/apply_marking_tasks.svh b/tb/apply_marking_tasks.svh
--- a/tb/apply_marking_tasks.svh
+++ b/tb/apply_marking_tasks.svh
@@ -40,16 +40,17 @@
     endtask
 
     // Smallest distance from equal line starts at which the read finds the views disarmed. By the outcome table
-    // the read then samples APPLY in cycle T0 + 109.
+    // the read then samples APPLY in the cycle after the verdict, T0 + 109 at L_P = 41 and T0 + 108 at 40.
     static task automatic calibrate_read();
       int low;
       int high;
       int middle;
       bit disarmed;
       low = 40;
-      high = 109;
+      high = int'(model.verdict_delay(0)) + 1;
       read_probe(high, disarmed);
-      if (!disarmed) fail("calibration: a read 109 cycles after equal line starts finds the views armed");
+      if (!disarmed) fail($sformatf("calibration: a read %0d cycles after equal line starts finds the views armed",
+                                    high));
       read_probe(low, disarmed);
       if (disarmed) fail($sformatf("calibration: a read %0d cycles after equal line starts finds the views disarmed",
                                    low));
@@ -59,7 +60,7 @@
         if (disarmed) high = middle;
         else low = middle;
       end
-      read_delay = 109 - high;
+      read_delay = int'(model.verdict_delay(0)) + 1 - high;
       note($sformatf("APPLY read from the reference phase samples %0d cycles after it starts", read_delay));
     endtask
 
@@ -88,11 +89,11 @@
     // For each view, a stray line start on one camera (side 0 left, 1 right), refused or accepted, then the
     // real pair gap cycles later, whose two line starts lie skew cycles apart. With stray_first the stray's
     // own camera starts the pair. The view's latest marked line start is the pair's second, T0, and the
-    // timed read samples APPLY at T0 + 108 of one view and T0 + 109 of the late view. A refused stray comes
-    // in the line period of its camera's last line, which ends exactly one period before its real start. An
-    // accepted stray comes 1,100 cycles after its camera's last line, and that camera's real start, less than
-    // a period after the stray, is refused and cuts the stray's line. The other camera's lines come one
-    // period apart.
+    // timed read samples APPLY in the verdict cycle of one view and the cycle after it for the late view. A
+    // refused stray comes in the line period of its camera's last line, which ends exactly one period before
+    // its real start. An accepted stray comes 1,100 cycles after its camera's last line, and that camera's real
+    // start, less than a period after the stray, is refused and cuts the stray's line. The other camera's lines
+    // come one period apart.
     static task automatic case_stray_marking(string name, int side[2], bit kept[2], int gap[2], int skew[2],
                                              bit stray_first[2], int late_view);
       longint start;
@@ -111,7 +112,7 @@
       for (int view = 0; view < 2; view++) begin
         own = 2 * view + side[view];
         other = 2 * view + 1 - side[view];
-        latest[view] = start + longint'(read_delay) - 108 - (view == late_view ? 1 : 0);
+        latest[view] = start + longint'(read_delay) - model.verdict_delay(view) - (view == late_view ? 1 : 0);
         stray[view] = latest[view] - gap[view] - skew[view];
         real_start[own] = latest[view] - (stray_first[view] ? skew[view] : 0);
         real_start[other] = latest[view] - (stray_first[view] ? 0 : skew[view]);
@@ -186,7 +187,7 @@
       check_write(APPLY_REG, 32'h1);
       start = next_write_start(cycle + 600);
       for (int view = 0; view < 2; view++) begin
-        latest[view] = start + longint'(read_delay) - 108 - (view == late_view ? 1 : 0);
+        latest[view] = start + longint'(read_delay) - model.verdict_delay(view) - (view == late_view ? 1 : 0);
         second[view] = latest[view] - after[view];
       end
       starts = '{second[0] - skew[0], second[0], second[1], second[1] - skew[1]};
@@ -216,7 +217,7 @@
     // A CAMERA FASTER THAN ANY LINE PERIOD
     // View A's right camera sends count[0] line starts spacing[0] cycles apart, view B's left camera count[1]
     // starts spacing[1] cycles apart, from a stray 1,000 cycles after its last line. Each is marked, and the
-    // window stays open until 108 cycles after the last. The partner sends a line 30 cycles after the first
+    // window stays open until its verdict after the last. The partner sends a line 30 cycles after the first
     // stray and one period later, both inside the window. The fast camera's partition accepts a start once a
     // period has passed, and the next start cuts that line.
     static task automatic case_fast_camera(int spacing[2], int count[2], int late_view);
@@ -233,7 +234,7 @@
       stage_shadows(1);
       start = next_write_start(cycle + 3400);
       for (int view = 0; view < 2; view++) begin
-        latest[view] = start + longint'(read_delay) - 108 - (view == late_view ? 1 : 0);
+        latest[view] = start + longint'(read_delay) - model.verdict_delay(view) - (view == late_view ? 1 : 0);
         first[view] = latest[view] - longint'((count[view] - 1) * spacing[view]);
       end
 
@@ -310,7 +311,7 @@
     // WRITES WHILE A WINDOW IS OPEN
     // A skewed pair on each view, view A's left camera first by 40 cycles and view B's right camera by 50, and
     // a second write that crosses wait_a and wait_b cycles after each view's second line start. Up to the
-    // verdict cycle, T0 + 108, the write fails the verdict. One cycle later it arms the disarmed view again.
+    // verdict cycle, the write fails the verdict. One cycle later it arms the disarmed view again.
     // Either way the next pair applies once more.
     static task automatic case_open_write(int wait_a, int wait_b);
       longint start;
@@ -344,6 +345,7 @@
 
     // MARKING RUN
     static task automatic run_apply_marking();
+      int reopen_gap[2] = '{80, 0};                 // view B's pair starts in the stray window's verdict cycle
       bring_up(0);
       summaries_on = 1;
       texture_low = 800;
@@ -369,8 +371,9 @@
       case_stray_marking("refused stray, gap 1 and 10, skew 64", '{1, 0}, '{0, 0}, '{1, 10}, '{64, 64}, '{0, 1}, 1);
       case_stray_marking("refused stray inside its own marking, gap 20 and 64, skew 30 and 0", '{1, 0}, '{0, 0},
                          '{20, 64}, '{30, 0}, '{0, 0}, 0);
-      case_stray_marking("refused stray, pair opening the window again, gap 80 and 108", '{0, 1}, '{0, 0}, '{80, 108},
-                         '{60, 30}, '{0, 1}, 1);
+      reopen_gap[1] = int'(model.verdict_delay(1));
+      case_stray_marking($sformatf("refused stray, pair opening the window again, gap 80 and %0d", reopen_gap[1]),
+                         '{0, 1}, '{0, 0}, reopen_gap, '{60, 30}, '{0, 1}, 1);
       case_stray_marking("refused stray with the partner's start, skew 50 and 64", '{1, 0}, '{0, 0}, '{0, 0},
                          '{50, 64}, '{0, 0}, 0);
 
diff -ruN a/tb/apply_refused_tasks.svh b/tb/apply_refused_tasks.svh
--- a/tb/apply_refused_tasks.svh
+++ b/tb/apply_refused_tasks.svh
@@ -206,11 +206,11 @@
 
     // After a marked pair with one refused line start in each view, an accepted line start of the refused
     // camera late in the window. The partner's marked line start restarts the marking, so up to 64 cycles after
-    // it the late line start is marked and passes the verdict. Later, up to the verdict cycle 108 cycles after
-    // the partner's, it is the first line start of a pair, opens the window again and passes with the partner's
-    // earlier apply. After the verdict it opens a window of its own, which it cannot pass alone. Kind 1, an
-    // unmarked line start in the window whose line mixes, was release 2.1's outcome up to 64 cycles after the
-    // partner's and no longer occurs.
+    // it the late line start is marked and passes the verdict. Later, up to the verdict cycle (108 cycles after
+    // the partner's at L_P = 41, 107 at L_P = 40), it is the first line start of a pair, opens the window again
+    // and passes with the partner's earlier apply. After the verdict it opens a window of its own, which it
+    // cannot pass alone. Kind 1, an unmarked line start in the window whose line mixes, was release 2.1's
+    // outcome up to 64 cycles after the partner's and no longer occurs.
     static task automatic case_late_start(int late_a, int late_b);
       longint base;
       longint first[2];
@@ -573,9 +573,9 @@
       case_late_start(108, 109);
       case_late_start(109, 108);
       case_stray_pair(74, 65);
-      case_stray_pair(108, 64);
-      case_reopen_verdict(108, 109);
-      case_reopen_verdict(109, 107);
+      case_stray_pair(int'(model.verdict_delay(0)), 64);
+      case_reopen_verdict(int'(model.verdict_delay(0)), int'(model.verdict_delay(1)) + 1);
+      case_reopen_verdict(int'(model.verdict_delay(0)) + 1, int'(model.verdict_delay(1)) - 1);
       case_stray_accepted(1);
       case_stray_accepted(0);
       case_verdict_write(10);
diff -ruN a/tb/nrfe_tb.sv b/tb/nrfe_tb.sv
--- a/tb/nrfe_tb.sv
+++ b/tb/nrfe_tb.sv
@@ -291,6 +291,7 @@
   // RESET RUNS
   localparam int RESET_POINTS = 36;
   localparam int SPARE_PIXEL = 300;              // gain words of pixels that carry raw 0, free for the sweeps
+  localparam int CUT_READ_STEPS = 40;            // presetn points of the cut table reads, one pix_clk cycle apart
   int first_access_refused = 0;
   int first_access_served = 0;
   int interrupted_aborted = 0;
@@ -383,6 +384,17 @@
   bit phase_seen[WINDOW_ENTRIES];
   int window_start_offset[4];
 
+  // TWO TAPS
+  // Release 4.0 builds the partition with TAPS = 2. Its clamp reaches 23 pixels where the four-tap one stops at
+  // 22, and L_P is 40, so VIEW_LATENCY is 3 + 40 + 8.
+  localparam int TWO_TAP_LATENCY = 40;
+  localparam int TWO_TAP_VIEW_LATENCY = 51;
+  localparam int REACH_FIRST_PIXEL = 32;             // loaded gain words of every camera
+  localparam int REACH_LAST_PIXEL = 159;
+  localparam int REACH_FIRST_OUTPUT = 56;            // outputs whose taps all lie on loaded pixels
+  localparam int REACH_LAST_OUTPUT = 135;
+  localparam int REACH_MIN_DIFFERENCES = 60;         // per camera, colors of outputs over the reach frames
+
   // BENCH METHODS
   // Class methods are compiled once each, where the simulator would copy a module task into every caller.
   class bench;
@@ -413,6 +425,7 @@
     `include "apply_refused_tasks.svh"
     `include "window_tasks.svh"
     `include "apply_marking_tasks.svh"
+    `include "two_tap_tasks.svh"
 
     static task automatic run_named(string name);
       case (name)
@@ -430,6 +443,7 @@
         "registers":  run_registers();
         "window":     run_window();
         "apply_marking": run_apply_marking();
+        "two_taps":   run_two_taps();
         default:      fail($sformatf("unknown test %s", name));
       endcase
     endtask
@@ -465,7 +479,7 @@
     verbose = $test$plusargs("verbose");
     $timeformat(-9, 2, "", 0);
     pclk_phase_ns = 1.0 + real'($urandom_range(1700, 0)) / 100.0;
-    model = new(4);
+    model = new(2);
     for (int camera = 0; camera < 4; camera++)
       for (int pixel = 0; pixel < LINE_PIXELS; pixel++) known[camera][pixel] = 0;
 
diff -ruN a/tb/partition_latency.sv b/tb/partition_latency.sv
--- a/tb/partition_latency.sv
+++ b/tb/partition_latency.sv
@@ -0,0 +1,47 @@
+// Line starts at each partition's output port against the two-tap partition latency.
+module partition_latency;
+
+  localparam int L_P = 40;
+
+  logic [3:0] in_start;
+  logic [3:0] out_start;
+  logic [3:0] partition_rst_n;
+  logic [L_P:0] history[4];            // input line starts, the latest in bit 0
+  int starts_checked[4] = '{0, 0, 0, 0};
+  int starts_wrong = 0;
+
+  assign in_start = {nrfe_tb.dut.u_camera3.cam_line_start, nrfe_tb.dut.u_camera2.cam_line_start,
+                     nrfe_tb.dut.u_camera1.cam_line_start, nrfe_tb.dut.u_camera0.cam_line_start};
+  assign out_start = {nrfe_tb.dut.u_camera3.out_line_start, nrfe_tb.dut.u_camera2.out_line_start,
+                      nrfe_tb.dut.u_camera1.out_line_start, nrfe_tb.dut.u_camera0.out_line_start};
+  assign partition_rst_n = {nrfe_tb.dut.u_camera3.pix_rst_n, nrfe_tb.dut.u_camera2.pix_rst_n,
+                            nrfe_tb.dut.u_camera1.pix_rst_n, nrfe_tb.dut.u_camera0.pix_rst_n};
+
+  // Both ports are registered, so the values read at an edge are those of the cycle before it.
+  always @(posedge nrfe_tb.dut.pix_clk)
+    for (int camera = 0; camera < 4; camera++) begin
+      if (!partition_rst_n[camera]) begin
+        history[camera] = '0;
+      end else begin
+        history[camera] = {history[camera][L_P-1:0], in_start[camera]};
+        if (out_start[camera]) begin
+          starts_checked[camera]++;
+          assert (history[camera][L_P])
+          else begin
+            starts_wrong++;
+            $error("LATENCY camera %0d output line start without an input line start %0d cycles before", camera,
+                   L_P);
+          end
+        end
+      end
+    end
+
+  final begin
+    $display("NOTE %0d partition output line starts off L_P = %0d", starts_wrong, L_P);
+    for (int camera = 0; camera < 4; camera++)
+      $display("NOTE camera %0d: %0d partition output line starts checked", camera, starts_checked[camera]);
+  end
+
+endmodule
+
+bind nrfe_tb partition_latency u_partition_latency ();
diff -ruN a/tb/reset_tasks.svh b/tb/reset_tasks.svh
--- a/tb/reset_tasks.svh
+++ b/tb/reset_tasks.svh
@@ -406,6 +406,42 @@
     // A table access left waiting in a partition while its line keeps the tables busy, cut by presetn. The
     // partition must drop it, so the first request after release, a register of the same partition, gets its own
     // answer at once. The access is then repeated and must complete normally.
+    static task automatic cut_table_read(int step);
+      int camera;
+      int spare;
+      int access_cycles;
+      bit [15:0] address;
+      bit [15:0] register_address;
+      bit [31:0] read_data;
+      bit [31:0] expected;
+      bit error;
+      bit aborted;
+      bit expected_error;
+      camera = step % 4;
+      spare = SPARE_PIXEL + step % 8;
+      address = gain_address(camera, spare, 0);
+      register_address = camera_base(camera) + 16'h004;
+      fork
+        apb_access(0, address, 0, read_data, error, aborted, access_cycles);
+        begin
+          wait (psel);
+          #(pixel_period_ns * real'(step));
+          apb_reset_pulse(RESET_MIN_NS);
+        end
+      join
+      if (!aborted && (error || read_data != model.camera[camera].gain[spare][31:0]))
+        fail($sformatf("table read %04h completed across presetn: %08h pslverr %0d", address, read_data, error));
+
+      model.set_reset_flag(0);
+      apb_access(0, register_address, 0, read_data, error, aborted, access_cycles, 1);
+      model.advance(cycle);
+      expected_error = model.reg_read(register_address, expected);
+      if (aborted || error != expected_error || read_data != expected)
+        fail($sformatf("first read %04h after presetn cut a table read at step %0d: %08h pslverr %0d, expected %08h",
+                       register_address, step, read_data, error, expected));
+      clear_sticky_status();
+    endtask
+
     static task automatic pending_table_reset(int point);
       int kind;
       int camera;
@@ -562,6 +598,12 @@
           wait_cycle(base - 20);
           if (cycle > base - 10) base = cycle + 20;
         end
+
+        // Table reads on idle tables cut by presetn in each pix_clk cycle of the transfer, so that some cut
+        // falls in the cycles in which the partition reads the table, each followed by a register read of the
+        // same partition
+        wait_views_drained();
+        for (int step = 0; step < CUT_READ_STEPS; step++) cut_table_read(step);
       end else begin
         // Pixel resets cut lines, so each point starts its own
         base = cycle + 40;
diff -ruN a/tb/two_tap_tasks.svh b/tb/two_tap_tasks.svh
--- a/tb/two_tap_tasks.svh
+++ b/tb/two_tap_tasks.svh
@@ -0,0 +1,120 @@
+    // TWO TAPS
+    // Offsets that a four-tap partition clamps at 22 pixels and a two-tap one resamples, and the two-tap limits
+    static function automatic bit [15:0] reach_offset(int output_index);
+      case (output_index % 8)
+        0: return 16'(23 * 256 - 1);
+        1: return 16'(-23 * 256);
+        2: return 16'(22 * 256 + $urandom_range(255, 0));
+        3: return 16'(-22 * 256 - 1 - $urandom_range(255, 0));
+        4: return 16'(22 * 256);
+        5: return 16'(-22 * 256 - 1);
+        6: return 16'h7FFF;
+        default: return 16'h8000;
+      endcase
+    endfunction
+
+    // Output colors of the camera's last line whose value at two taps differs from the one the same taps give
+    // with the offset clamped at 22 pixels. A reach case that finds none tells the two clamps apart nowhere.
+    static function automatic int reach_differences(int camera);
+      bit [11:0] line[LINE_PIXELS];
+      bit [15:0] offset;
+      int count;
+      count = 0;
+      for (int color = 0; color < 3; color++) begin
+        for (int index = 0; index < LINE_PIXELS; index++) line[index] = model.camera[camera].delayed[color][index];
+        for (int index = REACH_FIRST_OUTPUT; index <= REACH_LAST_OUTPUT; index++) begin
+          offset = map_offset(model.camera[camera].map, index);
+          if (resample_color(2, line, index, offset) != resample_color(2, line, index, 16'(clamp_offset(4, offset))))
+            count++;
+        end
+      end
+      return count;
+    endfunction
+
+    static task automatic check_two_tap_latency(string when);
+      bit [31:0] data;
+      bit error;
+      plain_read(VIEW_LATENCY_REG, data, error);
+      if (error || data != 32'(TWO_TAP_VIEW_LATENCY))
+        fail($sformatf("two taps, %s: VIEW_LATENCY reads %0d pslverr %0d, expected %0d", when, data, error,
+                       TWO_TAP_VIEW_LATENCY));
+      for (int camera = 0; camera < 4; camera++) begin
+        plain_read(camera_base(camera) + 16'h010, data, error);
+        if (error || data != 32'(TWO_TAP_LATENCY))
+          fail($sformatf("two taps, %s: camera %0d LATENCY reads %0d pslverr %0d, expected %0d", when, camera, data,
+                         error, TWO_TAP_LATENCY));
+      end
+    endtask
+
+    // TWO-TAP RUN
+    static task automatic run_two_taps();
+      longint base;
+      int gaps[4] = '{1024, 1025, 1500, 2047};
+      int offset[4];
+      bit enable[4] = '{1, 1, 1, 1};
+      int differences[4] = '{0, 0, 0, 0};
+      bring_up(0);
+
+      // Latency from the specification, not from the registers
+      check_two_tap_latency("after reset");
+      model.view_latency = 11'(TWO_TAP_VIEW_LATENCY);
+      view_latency_value = TWO_TAP_VIEW_LATENCY;
+      for (int camera = 0; camera < 4; camera++) model.camera[camera].latency = 8'(TWO_TAP_LATENCY);
+
+      // Taps from the specification as well. An earlier run of the same simulation may have told them apart.
+      if (taps_locked != 0 && taps_locked != 2)
+        fail($sformatf("two taps: an earlier run found %0d resampler taps", taps_locked));
+      lock_taps(2);
+
+      // Tables
+      texture_low = 0;
+      texture_high = 4095;
+      for (int camera = 0; camera < 4; camera++) begin
+        load_tables(camera, REACH_FIRST_PIXEL, REACH_LAST_PIXEL, 23);
+        for (int word = REACH_FIRST_OUTPUT / 2; word <= REACH_LAST_OUTPUT / 2; word++)
+          check_write(map_address(camera, word), {reach_offset(2 * word + 1), reach_offset(2 * word)});
+      end
+
+      // Offsets of 22 to 23 pixels, on lines at several gaps and pair skews. Every view line start is checked
+      // at the view ports TWO_TAP_VIEW_LATENCY cycles after its left camera's line start.
+      base = cycle + 40;
+      foreach (gaps[frame]) begin
+        offset = '{0, frame * 21, frame * 21, 0};
+        wait_cycle(base - 20);
+        traffic_frame(base, offset, enable);
+        for (int camera = 0; camera < 4; camera++) differences[camera] += reach_differences(camera);
+        base += gaps[frame];
+      end
+      for (int camera = 0; camera < 4; camera++) begin
+        note($sformatf("two taps: camera %0d, %0d output colors where 23 pixels of reach change the value", camera,
+                       differences[camera]));
+        if (differences[camera] < REACH_MIN_DIFFERENCES)
+          fail($sformatf("bench: camera %0d has %0d output colors that tell the clamps apart, fewer than %0d",
+                         camera, differences[camera], REACH_MIN_DIFFERENCES));
+      end
+      wait_views_drained();
+
+      // New delays and overlaps keep the latency
+      for (int camera = 0; camera < 4; camera++) check_write(camera_base(camera) + 16'h00C, random_delays());
+      check_write(OVERLAP_REG, overlaps(64, 17));
+      check_write(APPLY_REG, 32'h1);
+      base = cycle + 40;
+      for (int frame = 0; frame < 3; frame++) begin
+        offset = '{64 - frame * 30, 0, 3 * frame, 40};
+        wait_cycle(base - 20);
+        traffic_frame(base, offset, enable);
+        base += LINE_PERIOD + 300 * frame;
+      end
+      wait_views_drained();
+      check_read_only(APPLY_REG);
+      check_two_tap_latency("after the lines");
+
+      // The verdict follows L_P. A refused line start in the verdict cycle opens the window again, and one a
+      // cycle later finds the view disarmed.
+      summaries_on = 1;
+      case_reopen_verdict(int'(model.verdict_delay(0)), int'(model.verdict_delay(1)) + 1);
+      for (int camera = 0; camera < 4; camera++) begin
+        check_counters(camera);
+        for (int pixel = REACH_FIRST_PIXEL; pixel <= REACH_LAST_PIXEL; pixel += 9) check_gain_word(camera, pixel);
+      end
+    endtask
