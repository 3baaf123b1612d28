Whiting-NRFE specification
==========================

Whiting-NRFE is the normalization and registration front end of a bulk
optical sorter's vision ASIC, in IHP SG13G2 at a 155 MHz pixel clock. Four
512-pixel trilinear RGB line cameras feed it, two on each face of the product
stream. Each camera is served by one hardened partition, ``nrfe_camera``,
placed four times in the top level, ``nrfe_top``. The partition corrects dark
offset and gain per pixel and color, learns the gain of background-plate
pixels, aligns the three color lines and the two faces by whole-line delays,
and resamples the line onto the registered output grid. The top stitches the
two cameras of each view into one line and sends it east to the classifier.
Ports, registers and the outcome of colliding requests are in the Whiting-NRFE
interface.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - own cells (estimate)
     - SRAMs
   * - top
     - ``nrfe_top``
     - 1
     - 18,000
     - 2 x RM_IHPSG13_1P_256x64 (``u_stitcher_a``, ``u_stitcher_b``)
   * - partition
     - ``nrfe_camera``
     - ``u_camera0`` to ``u_camera3``
     - 27,000 at TAPS = 4
     - 4 x RM_IHPSG13_1P_256x64, 1 x RM_IHPSG13_1P_256x32

Cameras 0 and 1 are the left and right cameras of view A (front face),
cameras 2 and 3 those of view B (back face).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift and capture
   * - ``pix_clk``
     - ``pix_clk`` (west edge, band centre)
     - 6.45 ns (155 MHz)
     - 40 ns
   * - ``pclk``
     - ``pclk`` (south edge)
     - 20 ns (50 MHz), asynchronous to ``pix_clk``
     - 40 ns

Setup uncertainty is 0.2 ns and hold uncertainty 0.05 ns in every mode, with
5% on-chip variation, at the slow corner slow_1p08V_125C and the fast corner
fast_1p32V_m40C.

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
   * - ``func``
     - 0
     - 0
   * - ``shift``
     - 1
     - 1
   * - ``capture``
     - 1
     - 0

The ``capture`` constraints hold ``scan_en`` at 0 only in the pulse itself:
it rises for the shift and falls before the next capture pulse, so that mode
times it (Timing budgets) instead of holding it by case analysis.

In the test modes both clocks run at 25 MHz from their own pins, every scan
chain holds flops of one clock only, and the reset synchronizers are bypassed
so that the released resets follow ``pix_rst_n`` and ``presetn`` directly.
The function at the ports is specified in ``func`` only.

Resets
~~~~~~

``pix_rst_n`` is asserted asynchronously at the port. In ``func`` it reaches
the pixel logic through ``reset_sync``: two synchronizer flops cleared
asynchronously, then one output register for the top's own pixel logic and one
for each partition. The output registers have no reset of their own, so every
pixel-domain reset both asserts and releases one ``pix_clk`` edge after the
synchronizer output changes. We assert synchronously because a clear that
arrives between clock edges reaches SRAM address, data and enable pins inside
the macro's setup and hold window and can write a mixed word. With synchronous
assertion the clear-to-output paths into the SRAM pins are ordinary timed
paths. The gain, map, line-buffer and stitcher contents are kept across a
reset. Reset stages are not scanned.

``presetn`` resets the APB side. Each half of the configuration crossing is
reset by its own reset or by the other reset synchronized into its clock, so
either reset clears both halves.

Each reset must be held low for at least three periods of the other domain's
clock: 60 ns in ``func``, 120 ns in the test modes. What each domain sees while
the other alone is in reset, and an access in the first cycle after release,
are given in the interface specification.

Partition pipeline
------------------

Data flows from camera input through correction, line delay and resampler to
the output register. Every stage is a fixed-length pipeline and the valid flag
travels with the data, so the latency from ``cam_line_start`` at the partition
port to ``out_line_start`` at the partition port is a constant, L_P, for a
given TAPS. L_P is published in the LATENCY register.

Camera input and line format
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cam_line_start`` marks the first of 512 pixels that arrive on 512
consecutive cycles with ``cam_valid`` high. The line period is at least 1,024
cycles. ``camera_input`` registers the port and turns every accepted line into
an internal line of exactly 512 slots on consecutive cycles, slot k carrying
pixel index k. This keeps the gain-bank and line-buffer schedules fixed
whatever the camera does.

.. list-table::
   :header-rows: 1

   * - input
     - outcome
   * - line start 1,024 or more cycles after the last accepted one
     - accepted, starts an internal line
   * - line start fewer than 1,024 cycles after the last accepted one (early)
     - refused and counted; its pixels are not used; ``cam_apply`` with it is ignored. If it comes inside the slots of the current
       line, the rest of that line's slots are missing and the line counts as malformed
   * - ``cam_valid`` low in slot k (gap, or a short line)
     - slot k is missing: raw value 0, no gain update; the line is counted as malformed
   * - ``cam_valid`` high outside the 512 slots (long line, or no line start)
     - pixel dropped; counted as malformed once per accepted line, or ignored outside a line. Pixels after a refused line
       start are ignored and count against no line
   * - ``cam_line_start`` without ``cam_valid``
     - taken as a line start; slot 0 is missing

The first line start after reset is always accepted. A line counts as
malformed at most once. Later lines keep their timing in every case.

Correction
~~~~~~~~~~

Gains and offsets share two single-port 256x64 banks, ``gain_bank_even`` for
even pixel indices and ``gain_bank_odd`` for odd, at address k/2. With
consecutive slots each bank is read on alternate cycles, and a gain write-back
takes the idle cycle between two reads.

Gain bank word, for color c (0 = blue, 1 = green, 2 = red):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 21c + 20 to 21c + 9
     - gain, unsigned, 2 integer and 10 fraction bits (1.0 = 1,024)
   * - 21c + 8 to 21c
     - dark offset, unsigned, 9 bits
   * - 63
     - reserved; written as the host gave it, kept by write-backs

For each color of slot k, with raw value x (12 bits), offset o and gain g::

    d = max(x - o, 0)
    corrected = min((d * g) >> 10, 4095)

Gain update
~~~~~~~~~~~

A slot updates its gains while updates are enabled, the slot is not missing,
and every color's corrected value lies within the plate window of its target:
``|corrected - target| <= window`` for red, green and blue. Then for each
color::

    e = target - corrected                      (13-bit signed)
    s = e * g + dither                          (26-bit signed)
    g' = clamp(g + (s >>> (12 + rate)), 0, 4095)

The whole 64-bit word is written back with the new gains, offsets and bit 63
unchanged. No write takes place for a slot that does not update.

``dither`` is the low 12 + rate bits of a 16-bit Galois LFSR (polynomial
x^16 + x^14 + x^13 + x^11 + 1, shift right, feedback mask 0xB400, reset value
0xACE1). The LFSR steps once per slot of every accepted line, whether the slot
updates or not, and slot k uses the state it holds before its own step. With
the dither uniform over the discarded bits, the mean step equals the exact
scaled error, so a gain converges on its target instead of stalling in a dead
band of up to 2^(12+rate) / g counts, and small negative errors no longer
cost a whole step each.

The gain loop runs on a fixed schedule, by cycle after the bank read r:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - r + 1
     - read data registered at the macro
   * - r + 2
     - subtract offset, clamp at 0
   * - r + 3, r + 4
     - multiply by gain, shift, saturate (the corrected pixel, shared with the correction path)
   * - r + 5
     - error against the target, window test
   * - r + 6, r + 7
     - multiply the error by the gain, add the dither
   * - r + 8
     - shift by 12 + rate, add, saturate
   * - r + 9
     - write back

The distance of 9 is odd, so the write lands in the bank's idle slot, and
there is no spare stage: the next odd distance, 11, breaks the 10-cycle limit.
Each 12 x 12 multiply needs two stages because the kit has no full-adder cell.
Every write-back carries the cycle count of its read, and the partition keeps
the longest read-to-write distance seen since the register was cleared.

A pixel read always wins its bank. A write-back that meets a read is dropped
and counted, and the bank wrapper never asserts write and read in one cycle,
because the macro then writes through to its output. With the internal line
of 512 consecutive slots and the 1,024-cycle line period that
``camera_input`` enforces, a write-back never meets a pixel read; the counter
is kept as a check on that.

Line delay
~~~~~~~~~~

Each color is delayed by 0, 1 or 2 accepted lines, set in the DELAY register,
with at most four color-lines in all. This aligns the three color lines of a
trilinear sensor and the front and back views. Two single-port 256x64 buffers,
``line_buffer_a`` and ``line_buffer_b``, hold four color-line slots: at
address a, each buffer holds two slots of two 12-bit pixels (slot s, s = 0
or 1, in bits 24s to 24s + 23, even pixel in the low 12 bits). Slots 0 and 1
are in ``line_buffer_a``, slots 2 and 3 in ``line_buffer_b``. Red takes the
first dR slots, green the next dG, blue the next dB.

A color with delay d owns slots s to s + d - 1 as a shift register of lines:
for the pixel pair at address a, both buffers are read on the even pixel's
cycle, the color's output comes from its last slot, and on a later odd cycle
the word is written back with the current pixel pair in slot s and each other
slot moved one slot on. Reads and writes of a buffer alternate, one of each
per pixel pair, so each buffer's port is fully used during a line. Missing
slots are stored as 0.

Until a color has been written for d lines since reset, or since the DELAY
register last changed at an apply, its delayed output is 0.

Resampler
~~~~~~~~~

The resampler reads each output pixel's source position from the 256x32
``resample_map``: word w holds the offsets of output pixels 2w (bits 15 to 0)
and 2w + 1 (bits 31 to 16). An offset is a signed 16-bit number of 1/256
pixels; output j takes its value at source position j + offset / 256. The
hardware clamps the offset to [-(24 - TAPS/2) x 256, (24 - TAPS/2) x 256 - 1],
so the taps always lie in the window of flops, which holds input pixels j - 23
to j + 23 when output j is formed. The plan's 48-pixel window needs only these
47 positions, because after the clamp no tap reaches pixel j - 24.

With n = offset >>> 8 and phase p = offset bits 7 to 3 (0 to 31), the taps are
at j + n + t for t = -1 to 2 (TAPS = 4) or t = 0 to 1 (TAPS = 2), each clamped
to 0 to 511 so that the edge pixel repeats at both line ends. The window keeps
taking pixels through blanking until the last output has left. Up to release
2.x it is a shift register; from release 3.0 its entries are written in place
(Power recovery in release 3.0). Coefficients, in
1/256, with rnd(v) = (v + 128) >>> 8:

.. list-table::
   :header-rows: 1

   * - TAPS
     - coefficients
   * - 4 (Catmull-Rom)
     - c(-1) = rnd(-p^3 + 64p^2 - 1024p), c(1) = rnd(-3p^3 + 128p^2 + 1024p),
       c(2) = rnd(p^3 - 32p^2), c(0) = 256 - c(-1) - c(1) - c(2)
   * - 2 (linear)
     - c(0) = 256 - 8p, c(1) = 8p

Each color of output j is ``clamp((sum of c(t) * pixel(t) + 512) >>> 10, 0,
1023)``, 10 bits. The map is read once per output pair.

TAPS is a parameter of ``nrfe_camera`` and takes 2 or 4; 3 has no symmetric
kernel and is not supported. It is set for size, as recorded in the run
records.

Configuration
~~~~~~~~~~~~~

``camera_config`` decodes the partition's configuration port, holds the
settings and status, and runs table accesses. Settings are written into shadow
registers and copied to the working registers at an accepted line start that
carries ``cam_apply``. Tables are accessed only while the stage that uses them
is idle: the gain banks from before an accepted line start reaches the bank
until its last write-back, the map until its last read. A table write thus
takes effect from the next whole line. A table access that finds no idle cycle
within 1,024 cycles ends with ``cfg_error`` and no effect.

Top
---

Camera pipelines register every camera port at the west edge and carry it to
its partition in register stages. Each partition's outputs are carried to its
view's stitcher, and the stitchers' outputs to registers at the east edge.

Stitcher
~~~~~~~~

``u_stitcher_a`` and ``u_stitcher_b`` are two instances of ``stitcher``. Each
writes its view's right-camera line into a 256x64 SRAM, two 30-bit pixels a
word (even pixel in bits 29 to 0), and blends an overlap of ov = 16 to 64
pixels on a linear weight ramp. A view line has 1,024 - ov pixels, sent on
consecutive cycles from a fixed delay after the left camera's line start:

.. list-table::
   :header-rows: 1

   * - view pixel m
     - value
   * - 0 to 511 - ov
     - left pixel m
   * - 512 - ov + i, i = 0 to ov - 1
     - right(i) + (((left(512 - ov + i) - right(i)) * w(i) + 2048) >>> 12), per color
   * - 512 to 1,023 - ov
     - right pixel m - 512 + ov

with step = floor(4096 / (ov + 1)) and w(i) = 4096 - (i + 1) * step. The two
cameras of a view share a line trigger; their line starts at the top's ports
must lie within 64 cycles of each other. Reads of the current line and writes
of the next share the single port on alternate cycles; a write that meets a
read waits one cycle. The port sustains one view line every 1,024 cycles.
A left line whose right camera sent no accepted line start for the pair
takes its right half, and the right pixels of its overlap, from the last
right line in the SRAM.

Apply
~~~~~

Settings change together: both cameras of a view and the view's stitcher
take new settings on the same output line. After a write of 1 to the top's
APPLY register, each view is armed, and APPLY reads the two armed flags. A
view's pair window opens only at the first line start of a pair, which is a
camera line start of that view with no line start of the same view in the
64 cycles before it. If the view is armed then, that line start and every
line start of the view's two cameras in the 64 cycles after it reach their
partitions with ``cam_apply``. The cycles are counted at the pipeline stage
where the line starts are seen, one stage after the port registers. A write
that crosses after the first line start of a pair therefore waits for the
next pair. The stitcher loads its overlap from the shadow at its own output
line start for the left camera's marked line, when the left partition
applied it, so it changes on the same output line as both cameras.

A partition applies a marked line start only if it accepts it, and a refused
line start drops that camera's apply. From release 2.1 the window therefore
stays open until the partitions' output line starts of its marked line
starts have reached the stitcher's input registers, which they do a fixed
1 + L_P + 1 cycles after they are seen: the window's verdict falls in cycle
T0 + 108, where T0 is the cycle of its first line start and L_P = 41. A
refused line start gives no output line start, and no other line start of
the view reaches the stitcher while the window is open. At the verdict the
view is disarmed if both cameras applied and no APPLY write crossed while
the window was open. Otherwise it stays armed, APPLY still reads 1, and the
next pair is marked again. A camera that already applied copies its
unchanged shadows again, which changes nothing at the ports: the line-delay
fill restarts only when the delays differ, and the counters, gain updates,
latency and line timing do not depend on an apply. While the window waits for
its verdict (cycles T0 + 65 to T0 + 108), the first line start of a pair
opens it again. It becomes the new T0, and the cameras that applied before
stay counted.

.. list-table:: Outcome of an APPLY write, release 2.1
   :header-rows: 1

   * - case
     - outcome
   * - the write crosses before the first line start of a pair, both line starts accepted
     - the pair applies; APPLY reads 0 from T0 + 109
   * - the write crosses in the cycle of either line start of the pair, or between them
     - the next pair applies, as in release 2.0
   * - the left camera's marked line start refused (early)
     - the right camera applies on this pair, so that line has the new right half with the old left half and overlap; the view stays armed, and the next pair applies the left camera and the overlap (the right camera copies the same shadows again)
   * - the right camera's marked line start refused (early)
     - the left camera and the overlap apply on this pair, so that line has the new left half and overlap with the old right half; the view stays armed, and the next pair applies the right camera (the left camera copies the same shadows again)
   * - a stray line start of one camera, refused, before the real pair, when the real pair's second start comes within T0 + 64
     - the stray start opens the window and applies nothing; the real pair opens it again within the wait and applies
   * - a stray line start of one camera, refused, shortly before a skewed real pair whose second start comes after T0 + 64 (limitation of release 2.1's top, design review RV21-1)
     - the real pair's first start is marked and applies, its second start is neither marked nor a re-opening, so that output line has one camera's new half and the other's old half; APPLY stays at 1 and the next pair completes the apply
   * - a stray line start of one camera, accepted (longer line period), then the real pair with that camera's start refused
     - that camera applies on the stray line, the other on the real pair; the view stays armed until a pair in which both have applied since the window opened
   * - an APPLY write while a window is open, or in its verdict cycle
     - the view stays armed past that verdict and the next pair applies again
   * - an APPLY write while the view is armed and no window is open
     - absorbed: the view stays armed once
   * - pixel reset
     - the windows and armed flags clear, with the settings
   * - APB reset alone
     - no effect on the windows or the armed flags

Which output line mixes old and new settings, and for how long, is given
per case in the testbench notes (the ``apply_refused`` run). In short, a
refused start leaves the view split for the lines until the refused camera
next applies, normally one line, and a camera that never sends an accepted
line start keeps the view split and APPLY at 1 for as long as it does so.
The host must write a view's shadows, which are its partitions' settings and
its OVERLAP field (written with the other view's field unchanged), only while
that view's APPLY bit reads 0. Where a bit stays at 1 for more than a few
line periods, the host reads that view's partitions' refused and line
counters to find the camera, and recovers it or resets the pixel domain,
which clears the settings.

Release 3.1 changes the marking (design review RV21-1). In release 2.1 the
window marks 64 cycles after the line start that opened it, so a stray start
shortly before a skewed pair can take the marking with it and leave the
pair's second start unmarked. From release 3.1 every marked line start
restarts the marking: the window marks the line starts of the view in the 64
cycles after the latest marked one, so a pair whose first start is marked is
marked whole. T0 is now the cycle of the window's latest marked line start,
the verdict falls in cycle T0 + 108 and, if the view is disarmed there, APPLY
reads 0 from T0 + 109. For a pair alone, T0 is the pair's second line start
(both, at equal starts). The opening rule is release 2.1's: the window opens
at the first line start of a pair while the view is armed and the window is
closed, or while it waits for its verdict. It follows that, once open, the
window marks every line start of the view: a start within 64 cycles of the
latest marked one is inside the marking, and one later than that, but before
the verdict, is the first of a pair and opens the window again. The window
closes at the first stretch of 108 cycles with no line start of the view.
Unmarked line starts therefore come only after the verdict, and their output
line starts reach the stitcher after it.

The reading of the review's rule found nothing better. Restarting only on the
other camera's start, or only once, keeps a bound on the window but marks a
pair half again when a stray start of the other camera comes first (a stray
of each camera, or a stray and a refused real start); restarting on every
marked start needs one gate for each view on the window's count and no new
register, so it can be made in metal with spares.

How long a window can stay open. The window stays open from its opening
line start until 108 cycles after the last start of the run of the view's
line starts that follows it, each at most 108 cycles after the one before;
strays before the pair and after it both lengthen it (a pair at F and F + 64
with a stray at F + 171 puts the verdict at F + 279). With cameras that keep
the line period (1,024 cycles at least, pair skew at most 64) a window
closes within a few hundred cycles. A camera that sends line starts less
than 108 cycles apart (faster than any line period) restarts the marking at
each of them, and the window stays open for as long as it does so and 108
cycles after its last start. APPLY reads 1 all that
time. Its partition refuses those starts (fewer than 1,024 cycles after the
last accepted one) and counts them, and applies at the accepted ones, which
are marked; the other camera applies at its own marked accepted starts. The
view is disarmed at the verdict only if both applied and no APPLY write
crossed in the window. The host sees APPLY at 1 and a rising refused count,
as for any camera that sends no accepted start, and recovers as described
above. The window only decides which line starts carry ``cam_apply``: the
top's latency, the line timing, the stitched output and the counters do
not depend on it.

.. list-table:: Outcome of an APPLY write, release 3.1 (T0 is the window's latest marked line start)
   :header-rows: 1

   * - case
     - outcome
   * - the write crosses before the first line start of a pair, both line starts accepted
     - the pair applies; APPLY reads 0 from T0 + 109, where T0 is the pair's second line start
   * - the write crosses in the cycle of either line start of the pair, or between them
     - the next pair applies, as in release 2.0
   * - the left camera's marked line start refused (early)
     - as in release 2.1: the right camera applies on this pair, so that line has the new right half with the old left half and overlap; the view stays armed, and the next pair applies the left camera and the overlap
   * - the right camera's marked line start refused (early)
     - as in release 2.1: the left camera and the overlap apply on this pair, so that line has the new left half and overlap with the old right half; the view stays armed, and the next pair applies the right camera
   * - a stray line start of either camera, refused, before the real pair, at any gap and skew (the pair's second start within or past 64 cycles of the stray, RV21-1's case among them)
     - the stray start opens the window and applies nothing; the real pair's first start is marked (inside the marking, or opening the window again in the wait) and restarts the marking, so its second start is marked too and the pair applies on one output line; APPLY reads 0 from the pair's second start + 109
   * - a stray line start of one camera, accepted (longer line period), then the real pair with that camera's start refused
     - as in release 2.1: that camera applies on the stray line, the other on the real pair; the view stays armed until a window in which both have applied
   * - a stray line start of one camera in the same cycle as the other camera's real start, at P
     - the stray opens the window and both are marked. Refused: the stray's camera's real start at P + k (k at most 64) is inside the marking, is accepted and applies, so the pair applies on one line and APPLY reads 0 from P + k + 109. Accepted: that camera applies on the stray line and its real start at P + k is refused (inside the stray line's slots, so that line is cut); both cameras have applied in this window, so the view disarms and APPLY reads 0 from P + k + 109
   * - a later line start of the view before the verdict: a late start of the camera whose marked start was refused, or a stray after the pair
     - marked, since it comes within 64 cycles of the latest marked start or opens the window again in the wait. Accepted, it applies, and a late start of the refused camera makes its line whole (release 2.1 left such a start unmarked when it came more than 64 cycles after the opening start, and its line mixed); APPLY reads 0 from that start + 109 once both have applied. A line start after the verdict opens a window of its own
   * - line starts of the view less than 108 cycles apart for a long time (a faulty camera)
     - every one is marked and the window stays open until 108 cycles after the last; the partitions apply at their accepted starts; APPLY reads 1 until the verdict after them
   * - an APPLY write while a window is open, or in its verdict cycle
     - the view stays armed past that verdict and the next pair applies again
   * - an APPLY write while the view is armed and no window is open
     - absorbed: the view stays armed once
   * - pixel reset
     - the windows and armed flags clear, with the settings
   * - APB reset alone
     - no effect on the windows or the armed flags

Release 2.1 and release 3.0 (whose top is release 2.1's) keep the rule and
the table of release 2.1 above, with RV21-1's row as their limitation.

Release 2.0 and earlier disarm the view when the window closes, 64 cycles
after its first line start, whether or not both partitions applied; a
refused marked start, or a stray start that opens the window, then leaves
the view split or the settings unapplied with APPLY at 0 (design review
RV2-1 and RV2-2). Integrators of release 2.0 keep that rule.

Line starts of one view more than 64 cycles apart break the pair skew that
the cameras must keep, and each of them then opens a window of its own.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

``apb_slave`` (pclk) takes APB3 requests with ``paddr[15:0]`` and 32-bit data.
The top's ID and STATUS registers answer in the pclk domain. Every other
request crosses to ``pix_clk`` in ``config_bridge`` by a four-phase handshake:
request, acknowledge, request released, acknowledge released. The request and
response payload registers have no reset and load only when a request or a
response starts, so a reset of either side never changes a payload the other
side is capturing. Only the handshake and state bits are reset. On the pixel
side ``cfg_valid`` is held until ``cfg_ready``; if it falls earlier, the
partition cancels the access and gives no response.

The pclk side's "pixel domain in reset" flag (STATUS bit 1) stays set until
the pixel domain itself has left reset. Three ``pix_clk`` flops cleared by
the crossing's raw reset, which is low while ``pix_rst_n`` or ``presetn``
is, count three ``pix_clk`` edges after its release, and a two-flop
synchronizer without a clear brings the last flop into pclk. The flag is set
while the pclk half's reset is asserted or the synchronized bit is 0, so it
stays set while ``pix_clk`` is stopped. While it is set, pixel-domain
requests end at once with ``pslverr``. A sticky STATUS bit records every
pixel-domain reset. The flag's timing at the ports is given in the interface
specification.

Register map
~~~~~~~~~~~~

The top's registers lie in the first 4 KB, partition k's in its own 8 KB
window at 0x2000 x (k + 1). The registers are listed in the interface
specification.

Floorplan
---------

Outline
~~~~~~~

The die is a rectangle 1.3 times as tall as wide, fixed at RTL freeze so that
the partitions start at 62% utilization (standard-cell area over core area
less SRAMs and halos). A partition holds 0.422 mm2 of SRAM: four 784.48 x
118.78 um macros and one 416.64 x 118.78 um. At about 18.5 um2 a cell, 27,000
cells need 0.81 mm2 at 62%, so a partition was first taken as 1.0 mm wide by
1.27 mm tall and the die as about 2.26 by 2.93 mm.

The outline is derived in the floorplan scripts from the synthesized cell
area. The partition's width is a whole number of 30 um strap pitches; its
height follows from the 62% target, and the die from two partitions, the
30 um channel, the 302.40 um band and two 41.58 um edge strips at 1.3 times as
tall as wide, with nothing left at the sides. At RTL freeze this gives:

.. list-table::
   :header-rows: 1

   * - outline
     - width um
     - height um
     - note
   * - partition
     - 1,080.00
     - 1,270.08
     - 61.8% at the floorplan, 36 strap pitches wide
   * - die
     - 2,250.24
     - 2,925.72
     - 6.58 mm2, 1.3002 times as tall as wide

The partitions hold 23,945 cells each against the 27,000 estimated, so the
block is 6.58 mm2 against the requirements' estimate of 5.7 mm2. That estimate
took 0.37 mm2 of SRAM a partition, without the map, and no edge strips.

Top
~~~

A band runs the full width across the middle of the die. It holds the camera
pipelines at its west end, the stitchers and their SRAMs in the middle, and
the output registers at its east end. ``u_camera0`` (NW) and ``u_camera1`` (NE)
sit above the band in R0, ``u_camera2`` (SW) and ``u_camera3`` (SE) below it in
MX, so every partition's pin edge faces the band and each stitcher draws from
the two partitions beside it. A spine between SW and SE carries the APB and
test pins from the south edge to the band and holds the APB slave. NW and NE
are separated by a plain channel of at most 30 um. Strips about 40 um tall
along the north and south edges carry the supply buses.

Partition
~~~~~~~~~

The five SRAM strips span the partition's width, each with its pin edge toward
a logic band. They close Metal1 to Metal4, and Metal5 runs east-west over
them, so nothing crosses a strip north-south. The gain banks face the
correction and gain-update band, the line buffers face the line-delay band,
and the map faces the resampler band at the pin edge. A logic column of about
200 um along one side joins the bands.

Spare cells
~~~~~~~~~~~

From release 2.0 both levels carry spare cells, so that a later functional fix
can be made in the metal layers alone. Spares are placed in clusters. Every
cluster holds the same mix, chosen for the fixes this design needs: scan flops
of the type that every register of the design uses, the two-input gates from
which any small cone can be rebuilt, the and-or-invert and or-and-invert gates
that the netlists use most after the flops, a multiplexer for a new select,
inverters and buffers of two strengths, and delay cells for hold.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - use in a fix
   * - sg13g2_sdfrbpq_1
     - 4
     - a new register, scan flop with asynchronous reset as all others
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 3 and 4
     - any two-input function with the inverters
   * - sg13g2_and2_1, sg13g2_or2_1, sg13g2_xor2_1
     - 2 each
     - enables, flags, compare and count bits
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 2 each
     - the netlists' most common gates, a three-input term in one cell
   * - sg13g2_mux2_1
     - 2
     - a new select or a load enable
   * - sg13g2_inv_1, sg13g2_inv_4
     - 4 and 1
     - polarity, a stronger inverted drive
   * - sg13g2_buf_1, sg13g2_buf_4
     - 2 and 1
     - a fanout split, a long wire, a branch of a full reset or scan-enable net
   * - sg13g2_dlygate4sd3_1
     - 2
     - hold on a new path
   * - sg13g2_tielo, sg13g2_tiehi
     - 9 and 1
     - the cluster's own input ties, eight inputs at most each

A cluster holds 4 flops and 29 gates besides its 10 tie cells, 43 cells and
610 um2 in four rows, 35 um wide, so that it also fits the top's 70 um wide
spine.

Distance. Every register of a level lies within a wire distance *D* of the
centre of a cluster. Distance is Manhattan along the paths that wires can
take: nothing crosses an SRAM north-south, since the SRAMs close Metal1 to
Metal4 and Metal5 runs east-west over them, and the top's wires do not cross a
partition. A register in one partition band is therefore measured round
through the logic column to a cluster in the next band. *D* follows from the
wire that a metal-only fix can afford at the 6.45 ns period at the slow corner
(``make spare-distance``). A fix's path runs from a register's clock to Q over
a wire of *D* to the cluster, through a cone as deep as release 1.1's deepest
new cone, built of the weakest spare gates, and over a wire of up to 2 *D* to
the capturing register, which may be covered by a neighbouring cluster. What
is left of the period after the setup uncertainty, the 0.2 ns that the flow
keeps in hand at repair, clock to Q, setup and the cone pays for the two wires
(the weakest spare gate's delay per unit of wire load, the slew penalty on the
next gate and the wire's own delay).

.. list-table::
   :header-rows: 1

   * - input
     - value
   * - budget
     - 6.45 ns less 0.2 ns uncertainty and 0.2 ns repair margin, 6.05 ns
   * - cone
     - 9 two-input gates, release 1.1's ``g_window[0].recent[1]`` rebuilt from the mix
   * - weakest spare gate
     - sg13g2_xor2_1 (D would be 630 um with NOR2, 819 um with NAND2)
   * - wire
     - 2.07 ohm/um and 0.173 fF/um, the flow's signal estimate
   * - local nets in the cluster
     - 50.6 um, the half perimeter of a cluster
   * - result
     - *D* = 460 um (469.6 um solved); the wires take 2.54 ns, and the slew at
       the capturing pin is 2.08 ns against the 2.51 ns limit

The stage places clusters for 440 um, 20 um inside *D*, because the clock
tree and repair move registers after it.

Count and placement. A layout stage after placement and before the clock tree
reads the level's logic regions from the database: the placement rows, less
every placement blockage and every macro with a 20 um keepout (the SRAM halos
and the partitions' edges at the top). Spares therefore never sit in an SRAM
strip, a halo or a channel. In the partition the rows left are the logic bands
and the column, at the top the band and the spine. Cluster sites are chosen
greedily from the free row positions until every register lies within *D* of
a cluster, so the clusters follow the logic: in the partition's bands and
column, and at the top by the camera pipelines, the stitchers, the
configuration and the APB logic in the spine.

At the top, clusters are then added until those within *D* of every register
of release 1.1's fix (the pair windows ``u_top_config.g_window*`` and the
camera pipes' ``partition_apply``) can hold that fix again. Its cone of 59
gates, rebuilt from the mix's cells, takes 26 NOR2, 14 NAND2, 12 A21OI, 10 OR2,
2 AND2, 1 XOR2 and 17 inverters, besides its 14 flops and the 19 buffers that
repair added (3 for fanout, 16 for hold). The NOR2 gates bind, at four a
cluster, so seven clusters must reach every register of the fix. The partition
has no such demand, since no fix has yet been needed there.

Clusters are fixed and don't-touch. Repair, the clock tree, fill and the ECO
scripts leave them alone, and the placed cells under a cluster move aside once.
The stage reports the count by type, the area, and the utilization over the
level's rows at the floorplan with and without spares.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - spare area um2
     - utilization at the floorplan
   * - partition
     - 10
     - 430
     - 6,096
     - 61.81% without, 62.57% with
   * - top
     - 13 (9 for reach, 4 more for the fix)
     - 559
     - 7,925
     - 42.25% without, 43.88% with

Connection. Every input of a spare is tied through its cluster's tie cells,
and every output is left open. Gate inputs are tied low. A spare flop has
its clock, data, scan data and scan enable tied low and its reset
(``RESET_B``) tied high, so every control is inactive: it is out of reset,
never sees a clock edge, draws no clock power and is never selected for scan.
Its state is unknown, and it has no output to pass that on. Spare flops are
outside the clock tree and the scan chains. A metal-only fix adds no cell and
resizes none; each cell of its cone is mapped to a free spare of a cluster in
reach. For a spare flop the fix cuts its ties and, in metal:

- joins its clock pin to an ungated leaf of the clock tree with fewer than
  eight sinks, or to a leaf behind the clock gate whose enable the fixed RTL
  gives the register, in the latency group of the register that captures its
  output (at the top, the group that the clock groups give that register).
  Paths from another group are budgeted for hold with the cluster's delay
  cells.
- joins ``RESET_B`` to the released reset of its clock domain, and ``SCE`` to
  the scan enable. Where the nearest leaf of either net already drives eight
  loads, the cluster's buf_4 branches it.
- inserts the flop into a chain of its own clock between two neighbouring scan
  flops: ``SCD`` from the first one's Q, and the second one's ``SCD`` from the
  spare's Q. The chain grows by one flop, the chain report that the scan check
  reads is written again, and the test patterns are regenerated.

The project's checks see the spares as follows. The scan check counts spare
flops apart, requires every unused one (clock tied) off the chains and every
used one (clock on the tree) on a chain of that clock. The spare check
(``make spare-check-camera``, ``make spare-check-top``) finds every planned
spare with its inputs tied and output open, and every register within *D* of
a full cluster. Sign-off times the spare flops as unclocked registers whose
inputs are constant.

Spares after a fix. A fix leaves each cell that it replaces in place, with
every input on a spare tie-low net and every output open (a retired cell).
The spare check then reads the fixed layout as follows:

- A spare is used when any of its inputs is on a net other than its own
  cluster's tie nets. An unused spare keeps every input on its cluster's tie
  nets at the planned value and every output open.
- Every input of a used spare is on a net with one driver, and one of its
  outputs drives a load. The clock of a used spare flop is never tied.
- A spare tie net is driven by its tie cell alone and has at most eight
  loads: inputs of unused spares of its cluster, of used spares and of
  retired cells, never live logic or a port.
- Reach. Every register lies within *D* by wire of an unused spare of every
  type of the mix, where the two strengths of the inverter and of the buffer
  count as one type. The spares of one type may sit in different clusters.
  Before any fix this is the full-cluster rule above.
- The top's group demand places the clusters. A fix spends it, so after a
  fix it is reported against what is left and not required.

The check reports the spares used and left by type and by cluster, and the
retired cells on spare ties.

Fix in metal
~~~~~~~~~~~~

Release 2.1 (the APPLY verdict) is the first fix made in metal: a script on
release 2.0's routed top that adds, removes, resizes and moves no cell, so
only the metal and via masks change. The partition stays release 2.0's. The
fix is built in five steps, each a make target (``make r21-cone``,
``r21-plan``, ``r21-patch``, ``r21-route``, ``r21-final``).

1. Cone. The top is synthesized from release 2.0's and release 2.1's RTL, and
   both netlists are simulated on the same 131,072 random patterns, with
   register states by name, input ports and block outputs as sources and the
   scan enable held low. Test mode stays free, so that nets behind the
   test-mode reset bypass are told apart. Every register whose next state or
   reset differs, and every new register, is an end of the fix. Release 2.1's
   RTL is synthesized once more from the spare mix's cells alone. An end whose
   new next state is one two-input gate (or a multiplexer with a tied input)
   of its old next state and one other signal keeps its old cone behind that
   gate; every other end takes its cone from the mix netlist, back to nets
   whose function release 2.0's routed netlist already has, or its
   complement through one inverter. A net found by the patterns is reused
   only when enumeration over the joint sources of both nets (at most 20)
   proves it equal, because random patterns miss functions that differ only
   on a rare input such as a full address decode. The equivalence proof of
   the final netlist with release 2.1's RTL checks the outcome.
2. Plan. Each new cell takes a free spare, nearest by wire distance (the
   spare check's measure) to the mean of what it connects to, and a local
   search then swaps cells of one type, or moves one to a free spare, while
   that shortens the cone's nets. A cell may stand on a spare of another
   strength, or on another gate with an input tied (a NAND2 on an A21OI, an
   AND2 on a MUX2), which counts as 40 um more wire. Every new flop sits by
   the register that reads it, its view's armed flag. The applied flags
   therefore take the stitcher's input line starts over one buffered wire
   each; beside the stitcher, as first planned, each flag would need the
   window's open flag there and send the flag back, two long wires each,
   and that plan missed setup at the slow corner (run record of release
   2.1). Four rules keep the layout whole:

   - The last unused cell of a type in a cluster counts 250 um further away,
     and is taken only when every register within *D* of that cluster keeps
     the type within *D* in another one.
   - A spare whose output lies under a wire of a net longer than 250 um is
     left out (``make r21-plan`` lists the longest such net for every
     spare), because that net would have to be routed again round the held
     wiring.
   - A load more than 300 um from its driver, loads beyond the fanout limit
     of eight, and any new load on a release 2.0 net longer than 300 um
     hang on a spare buffer (buf_4 first) within *D* of the driver, the
     longest wires first. A long net of release 2.0 also moves its own far
     loads onto that buffer, since the router builds it again from nothing
     and can bring it back longer. A branch over 700 um gets a second
     buffer half way where one is free.
   - A reused net 200 um nearer as its complement is taken through a spare
     inverter beside the load, when that complement's own net is short.

3. Patch. The plan's connections are made in the routed database with the
   spares' don't-touch flags lifted for each edit. A register whose next
   state changes takes its new cone at the data pin, or at the first cell of
   the hold-buffer chain ahead of it; the chain's nets are never reused.
   Gates left with no load, back to registers, blocks and ports, become
   retired cells: inputs on the nearest spare tie-low net with room, outputs
   open, and their output nets removed. New flops are hooked up by the rules
   of the connection paragraph above: the clock on the nearest ungated leaf
   of the group balanced to the partitions (``clk_core``, the group of the
   armed flags that read them) with fewer than eight sinks; ``RESET_B`` on
   the nearest net that the comparison finds equal to the register's own
   reset, and ``SCE`` on the nearest scan-enable net, each through a spare
   buffer beside the flop, fed from the leaf buffer's input, where the
   nearest leaf is full; ``SCD`` and ``Q`` ahead of the nearest scan flop of
   the same clock group, with the chain report written again. The project
   has no pattern generation; the scan check shifts through the new chains.
4. Route. Every net whose pins changed, and every net with a wire within
   0.7 um of a used spare's output on Metal1, Via1 or Metal2 (those outputs
   were open in release 2.0, so other wires may cover them), is routed
   again. Every other net, the clock trunk included, is held as special
   wiring, with obstructions that keep the clock nets' non-default spacing
   (each as wide as its wire for the spacing table, so that the router's
   distance is exactly the rule's), and the touched nets' wiring is spliced
   into the patched DEF. Because the held wiring already takes its tracks,
   the global router's layer adjustments are 0.1 on Metal2 and Metal3 and
   0.05 above. ``net_diff`` then requires that no other net's wiring differs
   from release 2.0's. A database read from DEF takes its core from the rows,
   so the stage sets release 2.0's core area again.
5. Finish. The top's finishing stage checks the layout, writes the final
   database, DEF and netlist and extracts it, and the GDS is streamed with
   release 2.0's partition.

Timing is judged at global route before the detailed route, with a report of
the worst setup and hold path through every new flop and every changed end
at both corners in ``func`` (``reports/eco_groute_*.rpt``); the test modes
are timed by sign-off. Timing repair may only hang loads on spare buffers.

Bound on rerouted nets. Sign-off counts the nets whose wiring differs from
release 2.0's. For a fix in metal that is at most the nets that the patch
names plus those it frees for pin access: one new net for each used spare's
output, the existing nets whose pins the patch changes (reused nets, the
spare tie nets whose loads move, the ends' old nets, moved loads, the
retired cells' input nets, and the clock, reset, scan-enable and chain nets
of the new flops), the retired cells' removed output nets, and the nets
within the pin access margin of a used spare's output. The make target
``r21-patch`` writes that list (``changed_nets.txt``), ``net_diff`` fails
when any other net differs, and the sign-off goal is the list's size:

.. list-table::
   :header-rows: 1

   * - nets of release 2.1's fix
     - count
   * - new nets, one for each used spare's output
     - 101
   * - existing nets whose pins change
     - 118
   * - nets removed with the retired cells' outputs
     - 21
   * - nets routed again for pin access
     - 34
   * - bound on ``nets_rerouted``
     - 274

Release 3.1 (the marking restart of design review RV21-1) is the second fix
in metal, made the same way on release 2.1's routed top (which release 3.0
keeps) with release 3.0's partition views, GDS and LEF. The partition stays
release 3.0's. The steps are make targets ``r31-cone``, ``r31-plan``,
``r31-patch``, ``r31-route`` and ``r31-final``, with release 2.1's scripts
and rules above; only what they start from, and one step of the cone,
change:

- Cone. The top is synthesized from release 3.0's RTL (whose top is release
  2.1's) and from release 3.1's, both against release 3.0's partition view;
  the reused nets come from release 2.1's routed netlist, whose spare flops
  go by the registers that release 2.1's plan made of them. In the RTL the
  count of each view's window loads 1 at a restart (a line start of the view
  in a cycle that marks it) where release 2.1 loaded 1 only at an opening.
  The ends are the 14 count bits, with no new register; the opening, the
  verdict and the armed, open, applied and written flags keep their
  function. Release 2.1's fix already drives every count bit from a spare
  gate that selects between its release 2.0 next state and the load of 1 on
  an opening signal. An end driven by a spare gate of an earlier fix may
  keep that gate with one input moved to another signal, where the gate's
  function with that signal is the new next state over every value of the
  joint sources (enumeration, as for reused nets); the cost is that of the
  new signal alone. So release 3.1 moves one input of the 14 gates (7 MUX2
  selects, 4 AND2, 2 NOR2 and 1 OR2 inputs) from release 2.1's nets to two
  new ones per view, built on 4 spares (two NAND2 and two NOR2) from nets
  that release 2.1's netlist has. In release 2.1 the multiplexer, OR2 and
  NOR2 inputs took !open | opening and the AND2 inputs !opening; in release
  3.1 a NOR2 of the view's two ``cam_apply`` nets (the marking and the
  camera's line start) gives !restart, and a NAND2 of that and the open flag
  gives !open | restart. No gate is added in series with release 2.1's gates
  in front of the count registers; the new signals sit behind the
  ``cam_apply`` nets. The moved-from nets keep their other loads (the armed
  and open flags' cones, whose function does not change). New nets are named
  ``eco31_*``, since release 2.1's fix used ``eco_*``, and the plan fails on
  a new net name that the layout already has; spares keep their own names,
  and the plan's labels for them come from the mix netlist.
- Plan. The spares that release 2.1's fix took (an input off its cluster's
  tie nets, or an output in use) are not free. ``make r31-plan`` places the
  4 cells in clusters 7 and 9, by the count registers' gates, with wires of
  30 to 180 um to the reused nets; none needs a buffer. Reach stays a rule
  after the fix (the spare check requires every register within *D* of an
  unused spare of every type); group demand is reported.
- Flops. The fix has none, so no clock, reset or scan-enable net changes and
  the chains keep their order; the chain report is written again from the
  patched database and must equal release 2.1's.
- Route and finish as in release 2.1: only the touched nets are routed, every
  other net and the clock trunk held, fill kept, repair with spare buffers
  and delay cells only, ``net_diff`` against release 2.1's final DEF.
- Timing. The count registers' worst paths now run from the count through
  the marking, the ``cam_apply`` AND2 of release 2.1 (with the camera pipe's
  middle-stage line start), the new NOR2 and NAND2 on spares and release
  2.1's gate into the count register: three gate levels more than release
  2.1's select (one A21OI behind !opening), and a new net of 330 um routed
  to three clusters. The far-load rule measures each load's wire distance
  from its driver, which stays under 300 um, so no buffer is hung.
  ``make r31-patch`` reports the worst setup and hold path into each count
  register at global route at the slow and fast corners in ``func``, read
  before the detailed route; ``make r31-paths`` reports the same at every
  mode and corner on the finished top, and the worst path through every
  changed net, so that the loads the reused nets gained are timed too.
  Worst count-register paths (runs R22 and R16):

  .. list-table::
     :header-rows: 1

     * - func
       - release 2.1 final
       - release 3.1 global route
       - release 3.1 final
     * - setup, slow corner
       - +1.971 ns
       - +1.187 ns
       - +1.012 ns
     * - hold, fast corner
       - +0.276 ns
       - +0.259 ns
       - +0.218 ns

  The global-route reading was up to 0.19 ns optimistic for these ends
  (``count[1]`` of view 1: +1.203 ns there, +1.012 ns final), and the whole
  top's worst slack is release 2.1's.

Bound on rerouted nets of release 3.1, derived from the plan before the
patch (``edits.tcl`` of ``make r31-plan``) by the categories of release 2.1:

.. list-table::
   :header-rows: 1

   * - nets of release 3.1's fix
     - count
   * - new nets, one for each used spare's output
     - 4
   * - reused nets that gain a load (the open flags, release 2.1's nets of the marking and line starts)
     - 6
   * - release 2.1's opening-signal nets that lose the 14 moved select inputs
     - 4
   * - spare tie nets whose loads move (clusters 7 and 9)
     - 3
   * - nets routed again for pin access, at most one for each used spare's output
     - 4
   * - bound on ``nets_rerouted``
     - 21

Pins per edge
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - partition pin edge
     - 158 (camera 39, apply 1, output 32, configuration 79, test 6, clock and reset 2)
   * - top west
     - 153 (four cameras of 38, ``pix_clk``)
   * - top east
     - 64 (two views of 32)
   * - top south
     - 108 (APB 87, test 20, ``pix_rst_n``)
   * - top north and south
     - supply taps, three per rail on each

Timing budgets
--------------

SRAM read data goes straight into a register placed at the macro's pins. The
macro's clock-to-output is 5.15 to 5.29 ns at the slow corner for the loads and
slews at hand, 5.47 ns with the 5% derate, which leaves about 0.6 ns of the
6.45 ns period for setup, uncertainty and skew between the macro and its
register.

Partition ports are registered on both sides. The top's register that drives
a partition input, or captures a partition output, stands in the band at the
partition's pin edge. The partition's budgets are therefore 2.5 ns for an
input after the clock and 2.5 ns before the clock for an output, each measured
from the mean clock arrival at the partition's registers, which leaves about
1.4 ns for the top's register and wire.

``scan_en`` has the test pins' 9 ns at the top's south pin: in ``capture`` it
arrives 0 to 9 ns after the test clock's mean arrival at the top's
registers, against each of the two test clocks. The partition's share is 0 to
15 ns from the mean clock arrival at its own registers: the top's 9 ns plus up
to 6 ns for the top's buffer tree from the south pin to the partition's pin
at the slow corner, and no earlier than at the top's pin, since that tree only
adds delay and the top's registers are balanced to the partition's mean
arrival. Each level has a buffer at its ``scan_en`` pin, and the partition's
timing views carry the pin's setup and hold, so the top's capture timing
checks its tree against them. Releases 3.2 and 4.1 are the first laid out and
signed off under this budget.

Power and clock
---------------

Partition grid: Metal1 rails, Metal5 straps east-west over the strips and
where current needs them, and TopMetal1 straps north-south that are the
partition's supply pins. Top grid: TopMetal2 straps north-south over the die,
stacked over the partitions' TopMetal1 pins, TopMetal1 under them in the top's
own areas, and in each edge strip two TopMetal2 buses east-west, one per rail,
each at least 10.4 um wide and 5 um apart. The outer bus is VDD and the inner
VSS. VDD straps reach the outer bus on TopMetal1 under the VSS bus, and VSS
taps reach the inner bus on TopMetal2 through gaps in the VDD bus, which
continues under the gaps on a TopMetal1 copy stitched to it along the strip. Straps wider than 5 um keep 5 um from TopMetal2 neighbours
where they run side by side for over 50 um.

The static IR-drop budget of 2% at 1.25 times peak power is shared as 0.6% in
a partition and 1.0% at the top, since their drops add: (0.6 + 1.0) x 1.25 =
2.0. Peak power is the power over the 512 active cycles of a steady-state line
of random texture with all four cameras aligned and every gain updating. Every
supply wire and via stays under 70% of 55% of the technology LEF's DC limit,
38.5% in all, at peak-load current. Supply current is highest at the highest
supply, so the current density is checked at the fast corner (1.32 V) as well
as at the typical corner of the sign-off power.

The ``pix_clk`` trunk runs from its west pin along the band to a centre point
and branches to the four partition clock pins with equal lengths. Trunk nets,
and in each partition the net from its clock pin to the first buffer level,
use a non-default rule of twice minimum width and spacing. At the top,
registers facing the partitions and the stitchers are balanced to the
partition's published insertion delay; the west and east port registers are
tapped early from the trunk, within 300 ps of their own mean. Paths between
the two groups get a register stage of their own.

Power recovery in release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 respins the partition alone to take its peak power from
105.6 mW to at most 88.5 mW, and the block's from 454.2 mW to at most
386.0 mW, at the typical corner on the sign-off workload. Function at the
ports cycle for cycle, L_P, the outline, pins, grid, spare plan and full scan
stay those of release 2.0's partition, so it drops into release 2.1's routed
top unchanged.

Release 2.0's partition spends 48.5 mW in flops, 31.1 mW in the five SRAMs,
12.8 mW in the clock tree and 13.3 mW in other logic (run record R18 gives
the breakdown by unit and class). The resampler's window takes 22.6 mW: its
1,692 flops take 18.5 mW, of which about 8.2 mW is their clock pins, and the
tree below its gate 4.1 mW. Every window flop is clocked and takes new data
in every cycle of a line, although only one pixel enters the window per
cycle. The tap selects' 576 registers take 6.0 mW with their clock pins, and
two thirds of the 432 candidates are never used, because the final pick
takes one group of three. The SRAMs are read and written at the rate that
the function needs and stay as they are.

We plan three changes, each aimed at one line of the breakdown. The savings
below were estimated on release 2.0's layout with its sign-off activity, with
the rates of the changed pins set to those that release 3.0 gives (design
review PW-5). They are measured again at placement before the layout is
routed.

.. list-table::
   :header-rows: 1

   * - change
     - line of the breakdown
     - estimated saving
   * - window entries written in place by a rotating pointer, each entry on
       its own clock gate (47 gates)
     - window flops 18.5 mW, and the tree below the window gate 4.1 mW
     - 14.6 mW in the flops (clock pins, outputs and scan inputs switch in one
       cycle of 47), most of the 4.1 mW tree, less the tree above the 47 gates
   * - write bus gated by entry group: the bus to each group of 16 entries
       (the tap select's groups) carries the pixel only while the pointer is
       in that group and holds zero otherwise
     - D pins of the window flops
     - 2.2 mW, less the new bus nets
   * - candidate registers of each tap select on a clock gate per group,
       clocked only for the group that the final pick takes
     - tap-select candidates 4.2 mW with their clock pins
     - 2.2 mW

In all about 21 mW, which brings the partition to about 85 mW. The tap
select's first mux level saves almost nothing, because the entry that a tap
reads still changes in every cycle. Each gate adds an sg13g2_slgcp_1 whose
clock pin toggles in every cycle (about 3 uW), and the pointer, its group and
the edge entries add 21 flops.

Window in place. The window holds 47 entries. The write pointer names the
entry of the next pixel and steps from 0 to 46 and back to 0 in every cycle
in which release 2.0's window shifted (the line's first pixel and every
cycle of the line and its tail). Entry e's clock gate is enabled only in the
cycle that writes it. Window position i, which holds pixel j + 23 - i when
output j is selected, is then entry (p - i) mod 47, where p is the pointer's
value in the cycle before the select. That cycle is the position stage. The
cycle that forms the entries (``offset_valid``) takes a pixel into the window,
because the line is active in every such cycle; an assertion in the resampler
holds this in that cycle. In the position-stage cycle of output 511 the line
is already inactive, so an assertion on the whole position stage would fire
on every line (design review RV3-4). For the
unclamped tap t of output j, with n the whole offset, the entry is
(p + n + t - 23) mod 47. Two registers, loaded at the line's first pixel, hold
the entries of pixel 0 and pixel 511 (the pointer then, and that plus 41,
mod 47), and a clamped tap takes one of them. The clamp's compares pick among
the three, so the entry arithmetic runs beside the compares, not after them.
The tap select keeps its two stages (a 16-way pick in each of three groups,
then a 3-way pick) on entry numbers instead of positions.

Stage budget. The position stage holds 3.4 ns of logic on release 2.0's
layout (+1.89 ns of slack at the slow corner). A lone 6-bit subtraction with
the add of 47 takes 1.7 ns, so in series after the clamp it would leave about
0.1 ns, below the repair margin. Beside the compares it adds one mux level;
synthesis of the release 3.0 RTL gives 3.1 ns to the entry registers before
wires, against 3.9 ns for the series form.

Write bus by group. The bus to group g is the input pixel ANDed with a
registered enable for group g, loaded from the pointer's next value, so no
bus pulses while the pointer crosses from one group to the next. Entries are
written from their own group's bus only, so the written values are those of
release 2.0.

Candidate gates. In each tap select, group g's candidate register is
clocked when the registered entry (the select stage's input) lies in group g,
and the final pick takes that group one cycle later. The other two
candidates keep values that nothing reads.

Reset and test. The write pointer and its group enables are reset with the
resampler's control (entry 0, group 0), as are the edge entries (to entry 0).
The window entries and candidates have no reset, as in release 2.0, and are
read only after they are written within a line. Every new gate is an
sg13g2_slgcp_1 behind ``clock_gate`` with its test enable on ``scan_en``, so
every gated flop shifts on its chain in shift mode and captures under its
functional enable in capture mode. The chains keep their count; their
lengths change by the new flops.

Outline and clock arrival. The partition's outline is fixed at release 2.0's
1,080.00 x 1,270.08 um instead of being derived from the cell area, which
would step it to the next strap pitch (design review PW-3). The utilization
rises from 61.8% to about 62.5% at the floorplan. The top of release 2.1 is
not rebuilt, so the partition's clock must reach its port registers as
release 2.0's did. The target is release 2.0's insertion at the port
registers within the flat timing's hold margin at both corners, and each new
gate's subtree is built like those of the existing gates. The partition's
timing views and flat timing with release 2.1's top judge the drop-in. Run
R19 misses the arrival target at the slow corner by about 0.28 ns, because
the tree builder balances the ungated registers to the longer trees below the
entry gates, and the top's sign-off still passes with margin (run record
R19).

The spare stage, clusters, mix and D = 460 um stay those of release 2.0
(Spare cells), and the spare and floorplan checks run on release 3.0's
partition as on release 2.0's.

Release 4.0, the two-tap derivative
-----------------------------------

Release 4.0 is a cost-down variant for sorters that accept linear
resampling. It is built from release 3.0's partition and release 3.1's top
with ``nrfe_camera`` at TAPS = 2, and both levels are hardened again at a
smaller outline. Release 3.1 stays released beside it. Cell names, instance
names, clocks, modes, ports and the register map are those of release 3.1.

Function
~~~~~~~~

Only the resampler changes. Its taps are t = 0 and 1 with the linear
coefficients of the Resampler section, and its latency is 28 cycles instead
of 29, so L_P is 40 and VIEW_LATENCY is 51 (3 + 40 + 8). Both stay constant
for the configuration. The window keeps its 47 entries of flops (1,692), and
the clamp reach becomes 23 pixels (24 - TAPS/2): offsets are held to
[-5,888, 5,887] in 1/256 pixels. A map offset between 22 and 23 pixels that
release 3.1 clamps is therefore resampled here.

The APPLY verdict follows L_P. It falls at T0 + 1 + L_P + 1 + 64 + 1, which
is T0 + 107 in release 4.0 (T0 + 108 with L_P = 41), and APPLY reads 0 from
T0 + 108. A window closes after 107 cycles without a line start of the view.

Host software tells the variants apart by the LATENCY register of any
partition window, which reads 40 (0x28) in releases 4.0 and 4.1 and 41 in
releases 1.0 to 3.2, or by VIEW_LATENCY, 51 against 52. Both are
pixel-domain reads, so they answer once ``pix_clk`` runs and the pixel domain is out of reset
(STATUS bit 1 reads 0); before that they end with ``pslverr`` (release 4.1; a read in release 4.0
made before ``pix_clk`` has run waits for it). ID reads the
same in both variants, and no register is added.

Outline
~~~~~~~

The partition at TAPS = 2 synthesizes to 17,131 cells and 334,418 um2 of
standard cells (release 3.0: 24,339 cells and 433,060 um2). The SRAMs and
their halos do not shrink. The floorplan script derives the outline by the
rules of the Outline section: 62% utilization, five strips, the 200 um
column, a width of whole 30 um strap pitches, and a die 1.3 times as tall as
wide from two partitions, the channel, the spine, the band and the edge
strips.

.. list-table::
   :header-rows: 1

   * - outline
     - release 4.0
     - release 3.x
   * - partition, um
     - 1,020.00 x 1,190.70 (34 pitches)
     - 1,080.00 x 1,270.08 (36 pitches)
   * - partition area
     - 1.2145 mm2
     - 1.3717 mm2
   * - utilization at the floorplan, with scan flops
     - 60.8%
     - 61.8% at RTL freeze
   * - logic column
     - 214.6 um
     - 274.6 um
   * - band heights, resampler / line delay / correction
     - 236.4 / 69.4 / 140.5 um
     - 308.2 / 71.5 / 147.6 um
   * - die, um
     - 2,130.24 x 2,770.74, 1.3007 times as tall as wide
     - 2,250.24 x 2,925.72
   * - die area
     - 5.902 mm2
     - 6.584 mm2
   * - top band
     - 306.18 um
     - 302.40 um

A width of 1,020 um holds the 200 um column, the 10 um side halo, the
784.48 um strip and two 5 um margins (1,004.48 um), and 990 um would not.
At 1,020 um the cells need 1,175.97 um of height and the die relation gives
1,190.70 um, so utilization ends 1.2 points under the target. The area
beyond the SRAMs that the cells do not use is mostly the 20 um cut rows
above and below each strip and the channels, which run the strip's full
width and barely change with the partition's width. The configurations of
release 4.0 carry the derived outlines as die_area_um2 goals (1,214,600 um2
and 5,902,400 um2), and release 3.x's locked outlines stay as ceilings.

Power
~~~~~

We derive release 4.0's goals from release 3.0's breakdown at the typical
corner (run record R19), scaling each class by what two taps remove. The
partition's logic shrinks from 166,296 to 109,173 um2 of cells (34%), all of
it in the resampler, and 688 of the resampler's pipeline flops go, of about
3,260 flops outside the window's 1,692, which are clocked in every cycle. The
window, the SRAMs, the gain loop and the top are unchanged.

.. list-table::
   :header-rows: 1

   * - class (mW)
     - release 3.0
     - release 4.0 estimate
     - basis
   * - SRAM
     - 31.06
     - 31.06
     - unchanged
   * - combinational
     - 13.83
     - 9.08
     - with the logic area
   * - flop data
     - 16.32
     - 14.05
     - with the flop count, 4,262 of 4,950
   * - clock pins of flops
     - 13.86
     - 10.90
     - 688 of about 3,260 flops clocked in every cycle removed
   * - clock tree
     - 9.07
     - 8.10
     - the leaves, about half the tree, shrink as the clock pins
   * - partition
     - 84.13
     - 73.2
     - goal 77.0 mW, 5% over the estimate
   * - block, four partitions and the top's own 31.7 mW
     - 368.3
     - 324.5
     - goal 340.0 mW

The units that shrink are the resampler's tap selects (8.4 mW in release
3.0, about half with two taps) and its weighted sum (four products and two
product stages become two and one).

Grid
~~~~

The grid keeps release 3.0's structure. The strap pitch stays 30 um at both
levels, so that the partition origins, 0, 30, 1,050 and 1,110 um from the
die's west edge, stay on the top's TopMetal2 lattice (design review DR4-4).
The widths were derived again for release 4.0's current, which the estimate
above puts at 0.87 of release 3.0's in a partition and 0.88 in the block. In
release 3.0 the highest current density at peak load was in the Metal1 rails
(42.0% of the allowance in the partition, 65.7% at the top, fast corner),
whose width the cell library fixes, and the straps and buses stayed below
those figures. At 0.88 of the current the edge buses need 9.2 um where 10.4 um
was the least in release 3.x, and the static drop of both levels at 1.25 x
peak (0.851% on VDD and 0.927% on VSS in release 3.0) falls with the current.
The top's own Metal1 rails are the exception: the top's logic does not shrink
and its band is denser at the narrower die, so their current density is not
expected to fall, and it is measured on release 4.0's top at the fast corner
(design review DR4-9). So the widths stay: TopMetal1 straps of 4 um in the
partition, which the top's 6 um TopMetal2 straps must cover, Metal5 strip
straps of 3 um, and 12 um buses 5 um apart in each edge strip, with six
TopMetal2 taps per rail, three north and three south.

Clock, test and spares
~~~~~~~~~~~~~~~~~~~~~~

- The ``pix_clk`` trunk, its non-default rule of twice minimum width and
  spacing, and the top's register groups are release 3.0's.
- In the partition, an SRAM whose clock pin the tree reaches less than
  0.25 ns before its earliest capture register, at the placement estimate,
  gets a buffer of its own on the first row outside its halo, driven from a
  net one to three levels higher up the tree that has room under the fanout
  limit. The margin covers the estimate's error against extraction, up to
  about 0.2 ns, and the sign-off's 5% OCV (design review RV31-4, DR4-6). The
  finishing stage reports each SRAM against its earliest capture register on
  extraction at both corners, without derating. The SRAM read registers are
  moved to their pins through inverters as well as buffers, because the
  timing-driven placement puts inverter pairs on some outputs.
- The partition's mean clock arrival is published for the top as before. The
  plan of release 3.0 aimed the port registers' arrival at release 2.0's
  (design review PW-4); the result at release 4.0's outline is given in its
  run record.
- Full scan, two chains a partition and nine at the top, shifted at 25 MHz.
  The partition holds 4,262 scan flops (release 3.0: 4,950) in two chains of
  2,131, and top chains 0 to 7 hold 2,419 to 2,422 flops and chain 8 holds
  87 (release 3.1: 2,475; 2,763 to 2,767; 87), so release 3.1's patterns do
  not fit release 4.0.
- Spare clusters at both levels lie within D = 460 um of every register. By
  the top's APPLY window group, the clusters within reach hold two fixes the
  size of release 1.1's.

Two variants under one name
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both variants keep the cell names ``nrfe_camera`` and ``nrfe_top``, because
a chip holds one front end. A release 4.0 top built around release 3.1's
partition would place a 1,270 um tall partition in a 1,190 um slot and
balance to the wrong insertion delay, so each release is built in its own
tree from its own design files, and release 4.0's top flow checks that the
partition abstract it reads is its own: the outline and SHA-256 that the
partition's build recorded with it (design review DR4-3). The two variants
cannot share a library.

Test
----

Full scan with scan flops swapped in after the floorplan and chains stitched
by location. Each partition has two chains. Top chain i (0 to 7) runs through
a share of the top's ``pix_clk`` flops and partition i/2's chain i mod 2.
Chain 8 holds the ``pclk`` flops. No chain ends on a synchronizer's first
stage. Clock gates are sg13g2_slgcp_1 behind ``clock_gate``; SRAMs sit behind
``sram_256x64`` and ``sram_256x32`` (BIST ports off, A_DLY tied high);
synchronizers behind ``sync_2ff`` and ``reset_sync``. ``scan_en`` gets a
buffer tree and is never registered.

Verification
------------

The reference model (model/) is bit-accurate at line level: it takes the input
lines, tables and settings and gives every output line, the tables after each
line, and the status counters. The self-checking testbench drives the top's
ports, predicts with the model, and compares every output cycle, including the
zeros that the ports carry between lines.

The sustained run drives all four cameras, aligned, at one line per 1,024
cycles with updates enabled at rate 0 and a plate window of 4,095, so every
slot updates its gains. It runs in two phases:

- Six lines of a background plate, a steady level per pixel with 2 counts of
  noise. The gain words, the counters and the settling of the plate gains on
  their targets are checked before the next phase starts.
- Six lines of random texture, every color of every pixel uniform over 0 to
  4,095. A few gain words and the counters are checked again at the end.

The run prints ``FIGURE line_cycles``, the longest interval between
consecutive stitched line starts of either view within a phase,
``FIGURE writeback_cycles``, read from the status registers after both
phases, and the power window. The window is the 512 input cycles of the last
random line but one, by which time every line delay holds random lines.
