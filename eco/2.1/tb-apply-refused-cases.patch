diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -21,7 +21,7 @@
 the resets are held, and they are released through the synchronizers.
 
 Each run is chosen with ``+test=NAME``, and ``+seed=N`` changes its random
-stimulus. All eleven runs together take about 8 s of simulation.
+stimulus. All twelve runs together take about 9 s of simulation.
 
 Runs
 ----
@@ -77,6 +77,17 @@
        line, the one that the outcome table gives, from the view outputs
        alone and against the model. APPLY reads armed after the window only
        when the write waits for the next pair
+   * - ``apply_refused``
+     - marked line starts refused on each camera of each view, stray line
+       starts refused and accepted, accepted line starts late in an open
+       window, APPLY writes in and next to the verdict cycle, a silent
+       camera, APPLY writes and new shadows while a view is armed, an APB
+       reset and a pixel reset in the window, and an APPLY with unchanged
+       shadows (cases below)
+     - each view's lines against the model, and from the view outputs alone
+       the line on which each camera's part and the overlap change. APPLY
+       reads armed until both partitions of the view have applied a marked
+       line start in one window
    * - ``delays``
      - every legal DELAY value on every camera, applied with APPLY, three
        lines each
@@ -112,7 +123,8 @@
 ------------------
 
 The bench cannot see the cycle in which an APPLY write reaches the pixel side,
-so the ``apply_pair`` run measures it before the cases.
+so the ``apply_pair`` and ``apply_refused`` runs measure it before their
+cases.
 
 - Every timed write starts on a falling pclk edge at one phase to
   ``pix_clk``, after at least 64 idle cycles on the bus. The phase is chosen
@@ -143,6 +155,158 @@
 at equal line starts. A design that took every write one cycle later, at
 every skew alike, would show the same port behavior and pass.
 
+Refused line starts at APPLY
+----------------------------
+
+A view disarms at the verdict, 108 cycles after the first line start of its
+pair (T0), and only if both of its partitions applied a marked line start of
+that window. A partition applies a marked line start only when it accepts
+it. The ``apply_refused`` run checks what the ports show when one of the two
+does not, and when APPLY returns to 0.
+
+Every case starts with both views disarmed, and its lines come every 1,024
+cycles unless it says otherwise. The host stages a new DELAY that delays
+every color and one more setting on each camera, and new overlaps (shadows
+1), then writes APPLY. P0 is the pair before the write, P1 the first pair
+after it, and so on. Case 2 stages shadows 2 and writes APPLY again while the
+views are still armed, and case 1 stages them once APPLY reads 0. The bench
+reads APPLY after every verdict, against the model and against the case.
+
+A view line is written below as three letters. The first two are the left and
+right camera's parts, d when dark (the first line after the camera applied a
+new DELAY) and l when lit. The third gives the overlap that sets the line's
+length: 0 before the case, 1 or 2 for the staged shadows, r for the reset
+value. A dash marks a pair that sends no view line. A line mixes old and new
+settings where one part is new and the other old.
+
+.. list-table::
+   :header-rows: 1
+
+   * - case
+     - stimulus
+     - view A lines
+     - view B lines
+     - APPLY reads 0
+   * - 1
+     - P1 with view A's left line start 3 cycles early and view B's right one
+       2 cycles early, both after the slots of the camera's last line
+     - P0 to P3: ll0, -, dl1, dd2
+     - ll0, dl1, ld1, dd2
+     - from T0 + 109 of P2
+   * - 2
+     - as case 1 with view A's right camera 1 cycle early and view B's left
+       camera 4 cycles early. APB reset 30 cycles into P1 and 80 cycles into
+       P2. Shadows 2 and a second write after P1
+     - ll0, dl1, dd2, ll2
+     - ll0, -, dd2, ll2
+     - from T0 + 109 of P2
+   * - 3
+     - a lone line start, refused: view A's left camera in slot 490 of its P0
+       line, view B's right camera 700 cycles after P0
+     - P0 to P2: ll0, dd1, ll1
+     - ll0, dd1, ll1
+     - from T0 + 109 of P1
+   * - 4
+     - case 1, then an accepted line start of the refused camera 64 cycles
+       after T0 of P1, and the next pair 1,200 cycles after P1. The run
+       gives views A and B the offsets 64 and 65, 65 and 64, 80 and 100, 108
+       and 109, 109 and 108
+     - P0, P1, late line, P2: ll0, -, dd1, ll1
+     - P0 to P2: ll0, dd1, ll1
+     - from T0 + 109 of P1
+   * - 5
+     - as case 4 at 65, 80, 100 or 108 cycles
+     - ll0, -, ld0, dl1
+     - ll0, dl1, ld1
+     - from T0 + 109 of P2
+   * - 6
+     - as case 4 at 109 cycles
+     - ll0, -, dd1, ll1
+     - ll0, dd1, ll1
+     - from T0 + 109 of P2
+   * - 7
+     - lines every 1,500 cycles and an accepted stray line start 1,100 cycles
+       after P0, on view A's left camera and view B's right camera, after the
+       write. The camera's P1 line start falls in slot 400 of the stray line
+       and is refused
+     - P0, stray, P1 to P3: ll0, dd1, -, ll1, ll1
+     - ll0, -, dd1, ll1, ll1
+     - from T0 + 109 of P2
+   * - 8
+     - as case 7 with the write 150 cycles after the stray line start
+     - ll0, ld0, -, dl1, ll1
+     - ll0, -, dl1, ld1, ll1
+     - from T0 + 109 of P2
+   * - 9
+     - a second write that crosses at T0 + 107, T0 + 108 or T0 + 109 of a
+       passing P1 (view B right camera first by 20 cycles), shadows 2 staged
+       after APPLY is read, and at 107 and 108 a third write before P3
+     - P1 to P3: dd1, ll1, dd2 (107, 108). P1, P2: dd1, dd2 (109)
+     - as view A
+     - 107, 108: from T0 + 109 of P1. 109: from T0 + 109 of P2
+   * - 10
+     - view B's right camera sends no line start in P1 and P2
+     - P0 to P4: ll0, dd1, ll1, ll1, ll1
+     - ll0, dl1, ll1, ld1, ll1
+     - view A from T0 + 109 of P1, view B from T0 + 109 of P3
+   * - 11
+     - pixel reset 80 cycles into P1, with gain updates off. Shadows 2 and a
+       write after it
+     - P2 to P4: llr, dd2, ll2
+     - llr, dd2, ll2
+     - at once, from the reset
+   * - 12
+     - APPLY with the shadows equal to the working settings
+     - P1, P2: ll0, ll0
+     - ll0, ll0
+     - from T0 + 109 of P1
+
+The outcomes for the specification are these.
+
+- A refused right line start gives one mixed line, P1. Its left part and
+  overlap are new, and its right part is the right camera's P0 line sent
+  again, because the stitcher's buffer still holds it. A refused left line
+  start costs the view its P1 line, and no line mixes. Both views are whole
+  from P2, and APPLY reads 0 from T0 + 109 of P2.
+- A camera that sends no accepted line start keeps its view armed, and the
+  view's lines mix for as long as it stays silent (case 10, two lines).
+- A lone line start, refused, uses a window and applies nothing (case 3).
+  Accepted while the view is armed, it applies on its camera, and the view
+  line built from it carries new settings on both parts, because the other
+  camera's part comes from the next pair's line (case 7). Accepted before
+  the write, its line keeps the old settings and mixes with the new part of
+  the next pair (case 8).
+- A second line start of the refused camera up to T0 + 64 is marked and
+  passes the verdict. From T0 + 65 to the verdict cycle T0 + 108 it is not
+  marked, its output line start reaches the stitcher too late to count, and
+  its line mixes like case 8. From T0 + 109 it opens a window of its own and
+  applies (cases 4 to 6).
+- A write that crosses in a passing window up to its verdict cycle is
+  absorbed, and one cycle later it arms the views again (case 9). The host
+  must therefore stage new shadows only after APPLY reads 0. Shadows staged
+  while a view is still armed take effect on both cameras at the next
+  window, and a camera that already applied shows the earlier ones on the
+  failed pair's line only (case 2).
+- An APB reset changes no window or verdict. A pixel reset clears the
+  windows and the armed flags at once, with the settings.
+- A partition that applied in a failed window applies again in the next one.
+  With the shadows unchanged this changes nothing at the ports: the line
+  delay fill does not restart, and counters, gain words, LATENCY and the
+  line starts' timing stay as the model gives them without an apply (cases 1,
+  7 and 12).
+
+The bench pairs lines the way the stitcher's buffer does. A left line is
+stitched with the right line written last before it reads the buffer: its
+own pair, a right line that starts up to 416 cycles after it, or the last
+one before. A right line without a left line sends nothing, and one that
+starts 416 to 511 cycles after a left line is a bench error, because the
+stitcher's read and write of a word then meet.
+
+On release 2.0's RTL the run fails (``make eco-bench-2.0``). Every case but
+the write at T0 + 109 reports errors there, the pixel reset and the unchanged
+shadows partly because earlier cases left the gain words and settings apart
+from the model.
+
 Mutant survivors
 ----------------
 
diff -ruN a/tb/apply_refused_tasks.svh b/tb/apply_refused_tasks.svh
--- a/tb/apply_refused_tasks.svh
+++ b/tb/apply_refused_tasks.svh
@@ -0,0 +1,516 @@
+    // CASE FRAME
+    // Every case starts with both views disarmed and its lines drained, and with the shadows equal to the
+    // working settings.
+    static task automatic begin_case(string name);
+      wait_views_drained();
+      case_name = name;
+      case_errors = error_count;
+      case_lines.delete();
+      for (int view = 0; view < 2; view++) begin
+        case_overlap[view][0] = model.stitcher[view].overlap;
+        case_overlap[view][1] = case_overlap[view][0];
+        case_overlap[view][2] = case_overlap[view][0];
+      end
+      for (int camera = 0; camera < 4; camera++) case_delay[camera] = model.camera[camera].delay;
+      if (verbose) note($sformatf("case %s from cycle %0d", name, cycle));
+    endtask
+
+    static function automatic void expect_line(int view, longint left_start, string code);
+      summary_case line;
+      line = new();
+      line.view = view;
+      line.start = left_start;
+      line.code = code;
+      case_lines.push_back(line);
+    endfunction
+
+    static function automatic bit summary_matches(line_summary line, int view, string code);
+      int overlap;
+      if (code == "-") return line == null;
+      if (line == null) return 0;
+      overlap = code[2] == "r" ? int'(OVERLAP_RESET[6:0]) : case_overlap[view][code[2] - "0"];
+      return line.left_lit == (code[0] == "l") && line.right_lit == (code[1] == "l") &&
+             line.length == VIEW_PIXELS - overlap;
+    endfunction
+
+    static function automatic string summary_code(line_summary line, int view);
+      string overlap;
+      if (line == null) return "-";
+      overlap = "?";
+      if (line.length == VIEW_PIXELS - int'(OVERLAP_RESET[6:0])) overlap = "r";
+      for (int index = 2; index >= 0; index--)
+        if (line.length == VIEW_PIXELS - case_overlap[view][index]) overlap = $sformatf("%0d", index);
+      return $sformatf("%s%s%s", line.left_lit ? "l" : "d", line.right_lit ? "l" : "d", overlap);
+    endfunction
+
+    // Each camera's part of every view line of the case, from the ports alone
+    static task automatic end_case();
+      line_summary line;
+      string seen[2];
+      string wanted[2];
+      bit matched;
+      longint output_start;
+      wait_views_drained();
+      matched = 1;
+      seen = '{"", ""};
+      wanted = '{"", ""};
+      foreach (case_lines[index]) begin
+        output_start = case_lines[index].start + longint'(model.view_latency);
+        line = null;
+        if (view_summary[case_lines[index].view].exists(output_start))
+          line = view_summary[case_lines[index].view][output_start];
+        if (!summary_matches(line, case_lines[index].view, case_lines[index].code)) matched = 0;
+        seen[case_lines[index].view] = {seen[case_lines[index].view], " ", summary_code(line, case_lines[index].view)};
+        wanted[case_lines[index].view] = {wanted[case_lines[index].view], " ", case_lines[index].code};
+      end
+      for (int view = 0; view < 2; view++)
+        note($sformatf("case %s, view %s lines:%s", case_name, view == 0 ? "a" : "b", seen[view]));
+      if (!matched)
+        for (int view = 0; view < 2; view++)
+          fail($sformatf("case %s, view %s: lines%s, expected%s", case_name, view == 0 ? "a" : "b", seen[view],
+                         wanted[view]));
+      for (int camera = 0; camera < 4; camera++) check_counters(camera);
+      if (error_count != case_errors) note($sformatf("case %s: %0d errors", case_name, error_count - case_errors));
+      refused_cases++;
+    endtask
+
+    // APPLY against the model and against the case's own expectation
+    static task automatic expect_apply(bit [1:0] expected, string when);
+      bit [31:0] data;
+      check_read(APPLY_REG, data);
+      if (data != 32'(expected))
+        fail($sformatf("case %s, %s: APPLY reads %0d, expected %0d", case_name, when, data, expected));
+      if (verbose) note($sformatf("case %s, %s: APPLY %0d at cycle %0d", case_name, when, data, cycle));
+    endtask
+
+    // SHADOWS
+    // A DELAY that delays every color makes the first line after its change 0 throughout, so each camera's
+    // part of the view goes dark on the line where it applies a new DELAY, and only there.
+    static function automatic bit [31:0] fresh_delay(int camera);
+      bit [31:0] choices[$];
+      choices = '{delays(1, 1, 1), delays(2, 1, 1), delays(1, 2, 1), delays(1, 1, 2)};
+      choices = choices.find(value) with (value != model.camera[camera].delay &&
+                                          value != model.camera[camera].delay_shadow && value != case_delay[camera]);
+      return choices[$urandom_range(choices.size() - 1, 0)];
+    endfunction
+
+    static function automatic int fresh_overlap(int view);
+      int next;
+      do next = $urandom_range(64, 16);
+      while (next == model.stitcher[view].overlap || next == model.overlap_of(view) || next == case_overlap[view][0] ||
+             next == case_overlap[view][1]);
+      return next;
+    endfunction
+
+    // New DELAY and one more setting on every camera, and new overlaps, as staged value 1 or 2
+    static task automatic stage_shadows(int level, bit updates = 1);
+      for (int camera = 0; camera < 4; camera++) begin
+        check_write(camera_base(camera) + 16'h00C, fresh_delay(camera));
+        check_write(camera_base(camera), 32'(updates) | (32'($urandom_range(3, 0)) << 4));
+        if ($urandom_range(1, 0) == 1) check_write(camera_base(camera) + 16'h004, targets_rg($urandom_range(2100, 1600),
+                                                                                              $urandom_range(2100, 1600)));
+        else check_write(camera_base(camera) + 16'h008, targets_b($urandom_range(2100, 1600), 1500));
+      end
+      for (int view = 0; view < 2; view++) case_overlap[view][level] = fresh_overlap(view);
+      check_write(OVERLAP_REG, overlaps(case_overlap[0][level], case_overlap[1][level]));
+    endtask
+
+    // LINES
+    // Whole lines on the cameras whose start is not negative, planned as one range
+    static function automatic void plan_lines(longint start[4]);
+      longint first;
+      longint last;
+      first = -1;
+      last = 0;
+      for (int camera = 0; camera < 4; camera++) begin
+        if (start[camera] < 0) continue;
+        put_texture_line(camera, start[camera]);
+        if (first < 0 || start[camera] < first) first = start[camera];
+        if (start[camera] + LINE_PIXELS > last) last = start[camera] + LINE_PIXELS;
+      end
+      plan_range(first, last);
+    endfunction
+
+    static function automatic void plan_aligned(longint start);
+      longint starts[4];
+      starts = '{start, start, start, start};
+      plan_lines(starts);
+    endfunction
+
+    // Cycle at which a view's verdict on the window opened by a line start at first has been taken
+    static function automatic longint after_verdict(longint first);
+      return first + model.verdict_delay(0) + 30;
+    endfunction
+
+    // CASES
+    // A marked line start a few cycles early, after the slots of the camera's last line, on the left camera of
+    // view A and the right camera of view B, or the other way round. In the first case the host stages the next
+    // shadows once APPLY reads 0. In the second it stages them and writes APPLY again while the views are still
+    // armed, and an APB reset comes in both windows.
+    static task automatic case_early(bit swapped);
+      longint base;
+      longint starts[4];
+      int early[4];
+      string lines[2][4];
+      begin_case(swapped ? "early start, right camera of view a and left camera of view b" :
+                           "early start, left camera of view a and right camera of view b");
+      stage_shadows(1);
+      base = cycle + 100;
+      plan_aligned(base);
+      wait_cycle(base + PAIR_WINDOW + 10);
+      check_write(APPLY_REG, 32'h1);
+      expect_apply(2'b11, "after the write");
+
+      // Pair with one refused line start in each view
+      early = swapped ? '{0, 1, 4, 0} : '{3, 0, 0, 2};
+      for (int camera = 0; camera < 4; camera++) starts[camera] = base + LINE_PERIOD - early[camera];
+      plan_lines(starts);
+      if (swapped) begin
+        wait_cycle(base + LINE_PERIOD + 30);
+        apb_reset_pulse(RESET_MIN_NS);
+        wait_pixel_flag_clear();
+        clear_sticky_status();
+      end
+      wait_cycle(after_verdict(base + LINE_PERIOD - 4));
+      expect_apply(2'b11, "after the pair with the refused line starts");
+      if (swapped) begin
+        stage_shadows(2);
+        check_write(APPLY_REG, 32'h1);
+        expect_apply(2'b11, "after a second write");
+      end
+
+      // Next pair
+      plan_aligned(base + 2 * LINE_PERIOD);
+      if (swapped) begin
+        wait_cycle(base + 2 * LINE_PERIOD + 80);
+        apb_reset_pulse(RESET_MIN_NS);
+        wait_pixel_flag_clear();
+        clear_sticky_status();
+      end
+      wait_cycle(after_verdict(base + 2 * LINE_PERIOD));
+      expect_apply(2'b00, "after the next pair");
+      if (!swapped) begin
+        stage_shadows(2);
+        check_write(APPLY_REG, 32'h1);
+      end
+      plan_aligned(base + 3 * LINE_PERIOD);
+      wait_cycle(after_verdict(base + 3 * LINE_PERIOD));
+      expect_apply(2'b00, "after the last pair");
+
+      if (swapped) lines = '{'{"ll0", "dl1", "dd2", "ll2"}, '{"ll0", "-", "dd2", "ll2"}};
+      else lines = '{'{"ll0", "-", "dl1", "dd2"}, '{"ll0", "dl1", "ld1", "dd2"}};
+      for (int view = 0; view < 2; view++)
+        for (int frame = 0; frame < 4; frame++) expect_line(view, base + frame * LINE_PERIOD, lines[view][frame]);
+      end_case();
+    endtask
+
+    // After a marked pair with one refused line start in each view, an accepted line start of the refused
+    // camera late in the window. Up to 64 cycles after the first line start of the pair it is marked and
+    // passes the verdict. From then to the verdict it is not marked, and its partition's output line start
+    // reaches the stitcher in the verdict cycle or later, so it does not count. After the verdict it opens a
+    // window of its own, which it cannot pass alone.
+    static task automatic case_late_start(int late_a, int late_b);
+      longint base;
+      longint first[2];
+      int late[2];
+      int kind[2];                                 // 0 marked, 1 in the window unmarked, 2 after the verdict
+      string lines[3][2];
+      begin_case($sformatf("line start %0d and %0d cycles into a window", late_a, late_b));
+      stage_shadows(1);
+      base = cycle + 100;
+      plan_aligned(base);
+      wait_cycle(base + PAIR_WINDOW + 10);
+      check_write(APPLY_REG, 32'h1);
+      late = '{late_a, late_b};
+      first[0] = base + LINE_PERIOD - 3;
+      first[1] = base + LINE_PERIOD - 2;
+      for (int view = 0; view < 2; view++) begin
+        kind[view] = 1;
+        if (late[view] <= PAIR_WINDOW) kind[view] = 0;
+        if (longint'(late[view]) > model.verdict_delay(view)) kind[view] = 2;
+      end
+      put_shaped_line(0, first[0], SHAPE_SHORT, late_a);
+      put_texture_line(1, base + LINE_PERIOD);
+      put_texture_line(2, base + LINE_PERIOD);
+      put_shaped_line(3, first[1], SHAPE_SHORT, late_b);
+      put_texture_line(0, first[0] + late_a);
+      put_texture_line(3, first[1] + late_b);
+      plan_range(first[0], first[1] + late_b + LINE_PIXELS);
+      wait_cycle(after_verdict(first[1] + (late_a > late_b ? late_a : late_b)));
+      expect_apply({kind[1] != 0, kind[0] != 0}, "after the late line starts");
+      plan_aligned(base + LINE_PERIOD + 1200);
+      wait_cycle(after_verdict(base + LINE_PERIOD + 1200));
+      expect_apply(2'b00, "after the next pair");
+
+      // View A: the late line, then the next pair. View B: the first pair, then the next.
+      lines = '{'{"dd1", "ll1"}, '{"ld0", "dl1"}, '{"dd1", "ll1"}};
+      expect_line(0, base, "ll0");
+      expect_line(0, base + LINE_PERIOD, "-");
+      expect_line(0, first[0] + late_a, lines[kind[0]][0]);
+      expect_line(0, base + LINE_PERIOD + 1200, lines[kind[0]][1]);
+      lines = '{'{"dd1", "ll1"}, '{"dl1", "ld1"}, '{"dd1", "ll1"}};
+      expect_line(1, base, "ll0");
+      expect_line(1, base + LINE_PERIOD, lines[kind[1]][0]);
+      expect_line(1, base + LINE_PERIOD + 1200, lines[kind[1]][1]);
+      end_case();
+    endtask
+
+    // A lone line start while the views are armed: on view A's left camera inside the slots of its last line,
+    // on view B's right camera after them. Each opens a window, is refused, and leaves its view armed.
+    static task automatic case_stray_refused();
+      longint start;
+      longint base;
+      begin_case("stray line start refused");
+      stage_shadows(1);
+      start = next_write_start(cycle + 300);
+      base = start + crossing_delay - 100;
+      put_shaped_line(0, base, SHAPE_SHORT, 490);
+      put_noise_beats(0, base + 490, 64);
+      put_texture_line(1, base);
+      put_texture_line(2, base);
+      put_texture_line(3, base);
+      put_noise_beats(3, base + 700, 100);
+      apply_crossing = base + 100;
+      plan_range(base, base + 800);
+      apply_crossing = -1;
+      start_apply_write(start);
+      wait_cycle(after_verdict(base + 700));
+      expect_apply(2'b11, "after the stray line starts");
+      plan_aligned(base + LINE_PERIOD);
+      wait_cycle(after_verdict(base + LINE_PERIOD));
+      expect_apply(2'b00, "after the next pair");
+      plan_aligned(base + 2 * LINE_PERIOD);
+      for (int view = 0; view < 2; view++) begin
+        expect_line(view, base, "ll0");
+        expect_line(view, base + LINE_PERIOD, "dd1");
+        expect_line(view, base + 2 * LINE_PERIOD, "ll1");
+      end
+      end_case();
+    endtask
+
+    // Lines every 1,500 cycles, and an accepted stray line start 1,100 cycles after a pair, on view A's left
+    // camera and view B's right camera. The next pair's line start of that camera then falls inside the stray
+    // line's slots and is refused. With armed set, the write crosses before the stray, which opens a window;
+    // else it crosses between the stray and the next pair.
+    static task automatic case_stray_accepted(bit armed);
+      longint start;
+      longint base;
+      longint stray;
+      begin_case(armed ? "stray line start accepted while armed" : "stray line start accepted before the write");
+      stage_shadows(1);
+      start = next_write_start(cycle + (armed ? 300 : 1500));
+      base = start + crossing_delay - (armed ? 100 : 1250);
+      stray = base + 1100;
+      for (int camera = 0; camera < 4; camera++) put_texture_line(camera, base);
+      if (armed) apply_crossing = base + 100;
+      plan_range(base, base + LINE_PIXELS);
+      apply_crossing = -1;
+
+      // Stray lines cut at slot 400 by the refused line starts of the next pair
+      put_shaped_line(0, stray, SHAPE_SHORT, 400);
+      put_shaped_line(3, stray, SHAPE_SHORT, 400);
+      for (int camera = 0; camera < 4; camera++) put_texture_line(camera, base + 1500);
+      if (!armed) apply_crossing = base + 1250;
+      plan_range(stray, base + 1500 + LINE_PIXELS);
+      apply_crossing = -1;
+      start_apply_write(start);
+      if (armed) begin
+        wait_cycle(after_verdict(stray));
+        expect_apply(2'b11, "after the stray line start");
+      end
+      wait_cycle(after_verdict(base + 1500));
+      expect_apply(2'b11, "after the pair with the refused line starts");
+
+      // Two more pairs 1,500 cycles apart
+      plan_aligned(base + 3000);
+      wait_cycle(after_verdict(base + 3000));
+      expect_apply(2'b00, "after the next pair");
+      plan_aligned(base + 4500);
+
+      expect_line(0, base, "ll0");
+      expect_line(0, stray, armed ? "dd1" : "ld0");
+      expect_line(0, base + 1500, "-");
+      expect_line(0, base + 3000, armed ? "ll1" : "dl1");
+      expect_line(0, base + 4500, "ll1");
+      expect_line(1, base, "ll0");
+      expect_line(1, stray, "-");
+      expect_line(1, base + 1500, armed ? "dd1" : "dl1");
+      expect_line(1, base + 3000, armed ? "ll1" : "ld1");
+      expect_line(1, base + 4500, "ll1");
+      end_case();
+    endtask
+
+    // A write that crosses distance cycles after the first line start of a pair that applies: in the window or
+    // in the cycle of its verdict it is absorbed, one cycle later it arms the views again. The next shadows are
+    // staged after APPLY has been read.
+    static task automatic case_verdict_write(int distance);
+      longint start;
+      longint first;
+      longint starts[4];
+      bit absorbed;
+      absorbed = distance <= model.verdict_delay(0);
+      begin_case($sformatf("write %0d cycles after the first line start", distance));
+      stage_shadows(1);
+      check_write(APPLY_REG, 32'h1);
+      start = next_write_start(cycle + 300);
+      first = start + crossing_delay - distance;
+      put_texture_line(0, first);
+      put_texture_line(1, first);
+      put_texture_line(3, first);
+      put_texture_line(2, first + 20);
+      apply_crossing = start + crossing_delay;
+      plan_range(first, first + 20 + LINE_PIXELS);
+      apply_crossing = -1;
+      start_apply_write(start);
+      wait_cycle(after_verdict(first));
+      expect_apply(absorbed ? 2'b00 : 2'b11, "after the write in the window");
+      wait_cycle(first + 20 + longint'(model.view_latency) + 4);
+      stage_shadows(2);
+      for (int frame = 1; frame < (absorbed ? 3 : 2); frame++) begin
+        if (frame == 2) check_write(APPLY_REG, 32'h1);
+        starts = '{first + frame * LINE_PERIOD, first + frame * LINE_PERIOD, first + frame * LINE_PERIOD + 20,
+                   first + frame * LINE_PERIOD};
+        plan_lines(starts);
+        wait_cycle(after_verdict(first + frame * LINE_PERIOD));
+        expect_apply(2'b00, frame == 1 ? "after the next pair" : "after a third pair");
+      end
+      for (int view = 0; view < 2; view++) begin
+        expect_line(view, first + (view == 0 ? 0 : 20), "dd1");
+        expect_line(view, first + LINE_PERIOD + (view == 0 ? 0 : 20), absorbed ? "ll1" : "dd2");
+        if (absorbed) expect_line(view, first + 2 * LINE_PERIOD + (view == 0 ? 0 : 20), "dd2");
+      end
+      end_case();
+    endtask
+
+    // A pixel reset after both line starts of a marked pair and before its verdict. The settings and the
+    // shadows return to their reset values, the views are disarmed, and the next pair applies nothing. Gain
+    // updates are off, because the model takes whole lines and the reset cuts them.
+    static task automatic case_pixel_reset();
+      longint base;
+      begin_case("pixel reset in the window");
+      stage_shadows(1, 0);
+      check_write(APPLY_REG, 32'h1);
+      base = cycle + 100;
+      plan_aligned(base);
+      wait_cycle(base + 80);
+      pixel_reset_pulse(RESET_MIN_NS);
+      wait_pixel_flag_clear();
+      clear_sticky_status();
+      expect_apply(2'b00, "after the pixel reset");
+      check_read_only(OVERLAP_REG);
+      for (int camera = 0; camera < 4; camera++)
+        for (int offset = 0; offset <= 'hC; offset += 4) check_read_only(camera_base(camera) + 16'(offset));
+
+      // A pair with the reset settings, then new ones applied
+      base += LINE_PERIOD;
+      plan_aligned(base);
+      wait_cycle(after_verdict(base));
+      expect_apply(2'b00, "after the next pair");
+      stage_shadows(2);
+      check_write(APPLY_REG, 32'h1);
+      plan_aligned(base + LINE_PERIOD);
+      wait_cycle(after_verdict(base + LINE_PERIOD));
+      expect_apply(2'b00, "after the pair with the new shadows");
+      plan_aligned(base + 2 * LINE_PERIOD);
+      for (int view = 0; view < 2; view++) begin
+        expect_line(view, base, "llr");
+        expect_line(view, base + LINE_PERIOD, "dd2");
+        expect_line(view, base + 2 * LINE_PERIOD, "ll2");
+      end
+      end_case();
+    endtask
+
+    // View B's right camera sends no line start for two pairs, so view B stays armed and its left camera
+    // applies again at each pair.
+    static task automatic case_silent_camera();
+      longint base;
+      longint starts[4];
+      string lines[2][5];
+      begin_case("right camera of view b silent");
+      stage_shadows(1);
+      base = cycle + 100;
+      plan_aligned(base);
+      wait_cycle(base + PAIR_WINDOW + 10);
+      check_write(APPLY_REG, 32'h1);
+      for (int frame = 1; frame < 3; frame++) begin
+        starts = '{base + frame * LINE_PERIOD, base + frame * LINE_PERIOD, base + frame * LINE_PERIOD, -1};
+        plan_lines(starts);
+        wait_cycle(after_verdict(base + frame * LINE_PERIOD));
+        expect_apply(2'b10, $sformatf("after pair %0d without view b's right camera", frame));
+      end
+      plan_aligned(base + 3 * LINE_PERIOD);
+      wait_cycle(after_verdict(base + 3 * LINE_PERIOD));
+      expect_apply(2'b00, "after the pair with both cameras");
+      plan_aligned(base + 4 * LINE_PERIOD);
+      lines = '{'{"ll0", "dd1", "ll1", "ll1", "ll1"}, '{"ll0", "dl1", "ll1", "ld1", "ll1"}};
+      for (int view = 0; view < 2; view++)
+        for (int frame = 0; frame < 5; frame++) expect_line(view, base + frame * LINE_PERIOD, lines[view][frame]);
+      end_case();
+    endtask
+
+    // APPLY with the shadows equal to the working settings: every partition and both stitchers apply, and no
+    // port may differ from a pair without APPLY.
+    static task automatic case_unchanged();
+      longint base;
+      begin_case("shadows unchanged");
+      check_write(APPLY_REG, 32'h1);
+      base = cycle + 100;
+      plan_aligned(base);
+      wait_cycle(after_verdict(base));
+      expect_apply(2'b00, "after the pair");
+      plan_aligned(base + LINE_PERIOD);
+      for (int view = 0; view < 2; view++) begin
+        expect_line(view, base, "ll0");
+        expect_line(view, base + LINE_PERIOD, "ll0");
+      end
+      end_case();
+      check_read_only(VIEW_LATENCY_REG);
+      for (int camera = 0; camera < 4; camera++) begin
+        check_read_only(camera_base(camera) + 16'h010);
+        for (int pixel = camera % 2 == 0 ? 384 : 32; pixel < (camera % 2 == 0 ? 480 : 128); pixel += 9)
+          check_gain_word(camera, pixel);
+      end
+    endtask
+
+    // REFUSED APPLY RUN
+    static task automatic run_apply_refused();
+      bring_up(0);
+      summaries_on = 1;
+      texture_low = 800;
+      texture_high = 2600;
+      load_tables(0, 384, 479, 8);
+      load_tables(1, 32, 127, 8);
+      load_tables(2, 384, 479, 8);
+      load_tables(3, 32, 127, 8);
+      for (int camera = 0; camera < 4; camera++)
+        write_settings(camera, 32'h1, targets_rg(1800, 1900), targets_b(2000, 1500), delays(1, 1, 1));
+      check_write(OVERLAP_REG, overlaps(32, 48));
+      check_write(APPLY_REG, 32'h1);
+      pair_last_start = cycle + 40;
+      aligned_frame(pair_last_start);
+      find_write_phase();
+      calibrate_crossing();
+
+      case_early(0);
+      case_early(1);
+      case_stray_refused();
+      case_late_start(64, 65);
+      case_late_start(65, 64);
+      case_late_start(80, 100);
+      case_late_start(108, 109);
+      case_late_start(109, 108);
+      case_stray_accepted(1);
+      case_stray_accepted(0);
+      case_verdict_write(int'(model.verdict_delay(0)) - 1);
+      case_verdict_write(int'(model.verdict_delay(0)));
+      case_verdict_write(int'(model.verdict_delay(0)) + 1);
+      case_silent_camera();
+      case_pixel_reset();
+      case_unchanged();
+
+      note($sformatf("%0d refused apply cases checked on both views", refused_cases));
+      for (int camera = 0; camera < 4; camera++)
+        for (int offset = 0; offset <= 'hC; offset += 4) check_read_only(camera_base(camera) + 16'(offset));
+      check_read_only(OVERLAP_REG);
+      check_read_only(APPLY_REG);
+    endtask
diff -ruN a/tb/camera_tasks.svh b/tb/camera_tasks.svh
--- a/tb/camera_tasks.svh
+++ b/tb/camera_tasks.svh
@@ -105,8 +105,7 @@
       bit apply;
       int slot;
       if (beat.line_start) begin
-        apply = model.camera_line_start(camera, at);
-        if (model.camera[camera].line_start(at, apply)) begin
+        if (model.partition_line_start(camera, at, apply)) begin
           close_line(camera);
           open_line[camera] = new();
           open_line[camera].start = at;
@@ -151,6 +150,9 @@
       build_views();
     endfunction
 
+    // A left line is stitched with the right line that the view buffer holds when it reads it: normally its pair,
+    // and the previous right line again when the right camera's line start was refused. A right line without a
+    // left line is written to the buffer but sends no view line.
     static function automatic void build_views();
       line_record left;
       line_record right;
@@ -158,22 +160,20 @@
       for (int view = 0; view < 2; view++) begin
         while (finished[2 * view].size() > 0) begin
           left = finished[2 * view].pop_front();
-          right = null;
-          while (finished[2 * view + 1].size() > 0 && right == null) begin
-            if (finished[2 * view + 1][0].start < left.start - PAIR_WINDOW) begin
-              fail($sformatf("bench: view %0d right line at %0d has no left line", view,
-                             finished[2 * view + 1][0].start));
-              void'(finished[2 * view + 1].pop_front());
-            end else if (finished[2 * view + 1][0].start <= left.start + PAIR_WINDOW) begin
-              right = finished[2 * view + 1].pop_front();
-            end else begin
-              break;
-            end
-          end
+          while (finished[2 * view + 1].size() > 0 &&
+                 finished[2 * view + 1][0].start <= left.start + RIGHT_READ_LIMIT)
+            view_buffer[view] = finished[2 * view + 1].pop_front();
+          if (finished[2 * view + 1].size() > 0 && finished[2 * view + 1][0].start < left.start + LINE_PIXELS)
+            fail($sformatf("bench: view %0d right line at %0d is written while the left line at %0d reads it", view,
+                           finished[2 * view + 1][0].start, left.start));
+          right = view_buffer[view];
           if (right == null) begin
             fail($sformatf("bench: view %0d left line at %0d has no right line", view, left.start));
             continue;
           end
+          if (verbose && right.start < left.start - PAIR_WINDOW)
+            note($sformatf("view %0d left line at %0d reads the right line at %0d again", view, left.start,
+                           right.start));
           if (left.apply) model.stitcher[view].set_overlap(model.overlap_of(view));
           line = new();
           line.start = left.start + longint'(model.view_latency);
@@ -182,9 +182,7 @@
           if (line.has_other) void'(model.stitcher[view].stitch(left.other, right.other, line.other));
           expected_lines[view].push_back(line);
         end
-        if (finished[2 * view + 1].size() > 0)
-          fail($sformatf("bench: view %0d right line at %0d has no left line", view, finished[2 * view + 1][0].start));
-        finished[2 * view + 1].delete();
+        while (finished[2 * view + 1].size() > 0) view_buffer[view] = finished[2 * view + 1].pop_front();
       end
     endfunction
 
diff -ruN a/tb/nrfe_tb.sv b/tb/nrfe_tb.sv
--- a/tb/nrfe_tb.sv
+++ b/tb/nrfe_tb.sv
@@ -250,6 +250,12 @@
   line_record finished[4][$];
   int lines_refused = 0;
 
+  // The stitcher's buffer keeps the right line last written, and a left line reads it 510 - overlap cycles after
+  // its own start. A right line that starts up to RIGHT_READ_LIMIT cycles after a left line has therefore been
+  // written before the left line reads it, and one that starts at least LINE_PIXELS cycles after is not read.
+  localparam int RIGHT_READ_LIMIT = 416;
+  line_record view_buffer[2];
+
   // EXPECTED VIEW LINES
   class view_line;
     longint start;
@@ -351,6 +357,22 @@
 
   always @(negedge pix_clk) if (summaries_on) bench::note_view_lines();
 
+  // REFUSED APPLY CASES
+  // A view line is described by three letters: the left and right camera's parts dark (d) or lit (l), and the
+  // overlap that gives its length, 0 before the case, 1 and 2 for the values staged in it, r the reset value.
+  class summary_case;
+    int view;
+    longint start;                               // left camera's line start, or where it would have been
+    string code;                                 // "-" where the view sends no line
+  endclass
+
+  string case_name;
+  summary_case case_lines[$];
+  int case_overlap[2][3];
+  bit [31:0] case_delay[4];                      // DELAY working before the case
+  int refused_cases = 0;
+  int case_errors;                               // error count when the case began
+
   // BENCH METHODS
   // Class methods are compiled once each, where the simulator would copy a module task into every caller.
   class bench;
@@ -378,6 +400,7 @@
     `include "reset_tasks.svh"
     `include "test_runs.svh"
     `include "apply_pair_tasks.svh"
+    `include "apply_refused_tasks.svh"
 
     static task automatic finish_run();
       end_of_run_checks();
@@ -438,6 +461,7 @@
       "edges":      bench::run_edges();
       "apply":      bench::run_apply();
       "apply_pair": bench::run_apply_pair();
+      "apply_refused": bench::run_apply_refused();
       "delays":     bench::run_delays();
       "reset_pix":  bench::run_reset(0);
       "reset_apb":  bench::run_reset(1);
diff -ruN a/tb/reset_tasks.svh b/tb/reset_tasks.svh
--- a/tb/reset_tasks.svh
+++ b/tb/reset_tasks.svh
@@ -10,6 +10,7 @@
         open_line[camera] = null;
         finished[camera].delete();
       end
+      for (int view = 0; view < 2; view++) view_buffer[view] = null;
       tolerance_until = cycle + RESET_TOLERANCE_CYCLES;
       forget_view_starts();
       pixel_resets++;
