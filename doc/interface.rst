Whiting-NRFE interface
======================

This is what is seen at the ports and registers of ``nrfe_top`` and
``nrfe_camera``, in enough detail to verify the block from. The arithmetic
and the schedules behind it are in the Whiting-NRFE specification.

Top ports
---------

All data ports are registered inside the top. Clocks, resets, ``test_mode``
and ``scan_en`` are never registered.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - ``pix_clk``
     - in
     - 1
     - west
     - 
     - pixel clock, 155 MHz
   * - ``pix_rst_n``
     - in
     - 1
     - south
     - async
     - pixel-domain reset, active low
   * - ``camK_valid``, K = 0 to 3
     - in
     - 1
     - west
     - pix_clk
     - pixel valid
   * - ``camK_line_start``
     - in
     - 1
     - west
     - pix_clk
     - first pixel of a line
   * - ``camK_pixel``
     - in
     - 36
     - west
     - pix_clk
     - R in 35:24, G in 23:12, B in 11:0
   * - ``view_a_valid``, ``view_b_valid``
     - out
     - 1
     - east
     - pix_clk
     - stitched pixel valid
   * - ``view_a_line_start``, ``view_b_line_start``
     - out
     - 1
     - east
     - pix_clk
     - first pixel of a view line
   * - ``view_a_pixel``, ``view_b_pixel``
     - out
     - 30
     - east
     - pix_clk
     - R in 29:20, G in 19:10, B in 9:0; 0 while valid is low
   * - ``pclk``
     - in
     - 1
     - south
     - 
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     - south
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - south
     - pclk
     - APB3
   * - ``paddr``
     - in
     - 16
     - south
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``pwdata``
     - in
     - 32
     - south
     - pclk
     - APB3
   * - ``prdata``
     - out
     - 32
     - south
     - pclk
     - APB3; 0 outside a read's access phase with ``pready``
   * - ``pready``, ``pslverr``
     - out
     - 1
     - south
     - pclk
     - APB3
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - south
     - static
     - mode select
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - south
     - chain's clock
     - scan chains 0 to 8

Partition ports
---------------

All on the partition's pin edge, all on ``pix_clk``. Every data port is
registered inside the partition.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``pix_clk``, ``pix_rst_n``
     - in
     - 1
     - clock; reset, active low, asserted and released on a clock edge in ``func``
   * - ``cam_valid``, ``cam_line_start``, ``cam_pixel``
     - in
     - 1, 1, 36
     - camera stream, as at the top
   * - ``cam_apply``
     - in
     - 1
     - with ``cam_line_start``: copy the shadow settings at this line start
   * - ``out_valid``, ``out_line_start``, ``out_pixel``
     - out
     - 1, 1, 30
     - resampled line, 512 pixels on consecutive cycles, L_P cycles after the input line start; pixel 0 while valid is low
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 11 (12:2), 32
     - configuration request, held until ``cfg_ready``
   * - ``cfg_ready``, ``cfg_rdata``, ``cfg_error``
     - out
     - 1, 32, 1
     - one-cycle response; rdata and error valid with ready, 0 otherwise
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 2, 2
     - test

Configuration port protocol
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requester raises ``cfg_valid`` with the request and holds request and
valid unchanged until ``cfg_ready``, which the partition raises for exactly
one cycle. ``cfg_valid`` is low in the cycle after ``cfg_ready``. If
``cfg_valid`` falls before ``cfg_ready``, the partition cancels the request: a
write has no effect. No response is given, except that a ``cfg_ready`` may
still come in the cycle after the fall, which the requester ignores. A request is taken from the
cycle after ``cfg_valid`` rises; ``cfg_ready`` comes at least two cycles after
``cfg_valid`` rises.

APB transfers
-------------

Every transfer has a setup phase and an access phase that lasts until
``pready``. ``pslverr`` is valid with ``pready``. The top's ID and STATUS
registers answer in the first access cycle. Every other address is a
pixel-domain request and takes about eight pclk cycles, more for a table
access that waits for an idle stage.

A transfer ends with ``pslverr`` (a write then has no effect, a read returns
0) when:

- the address is not mapped;
- a written setting is out of range (DELAY, OVERLAP);
- a table access found no idle cycle within 1,024 pixel cycles;
- STATUS bit 1 (pixel domain in reset) is set at the edge that ends the
  setup phase, which is answered in the first access cycle.

The APB side leaves reset at the third pclk edge after ``presetn`` releases.
A transfer that starts before then is held with wait states and is served
normally from the fourth edge: ID and STATUS raise ``pready`` at that edge
(after three wait states for a transfer whose setup phase ends at the first
edge), and a pixel-domain request is passed on at it. Such a request ends
with ``pslverr`` instead if STATUS bit 1 is still set at the fourth edge,
which happens with ``pix_clk`` stopped or where bit 1 clears one edge late.

Register map
------------

Top, pclk domain
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
   * - 0x000
     - ID
     - RO
     - 31:0 = 0x4E524645
     - 
   * - 0x004
     - STATUS
     - RW1C, RO
     - 0: pixel-domain reset seen, sticky, write 1 to clear. 1: pixel domain in reset (RO). A write of 1 to bit 0
       that ends while bit 1 is set leaves bit 0 at 1. A read returns both bits as they stood one pclk edge before it
       ends: the edge that ends its setup phase, or the fourth edge after ``presetn`` releases for a read held until
       then.
     - 0x3

STATUS bit 1 sets at the first pclk edge after either reset falls. With
``pix_clk`` running it clears at the third pclk edge after the last release,
so a read ending at the fourth edge shows bit 1 at 1 and reads ending at the
fifth edge or later show 0. With ``pix_clk`` stopped it stays set however
long ago the resets released (STATUS reads 0x3), and once ``pix_clk`` runs it
clears at the second or third pclk edge after the third ``pix_clk`` edge.
Releases up to 3.1 and 4.0 clear it with the pclk half's reset alone, whether
``pix_clk`` has run or not, so in those releases a pixel-domain request made
before ``pix_clk`` runs waits for it.

Top, pixel domain
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
   * - 0x010
     - APPLY
     - W, RO
     - write with bit 0 at 1: arm both views (with bit 0 at 0 the write has no effect and is not an APPLY write for
       a pair window); read bit 0: view A armed, bit 1: view B armed
     - 0
   * - 0x014
     - OVERLAP
     - RW shadow
     - 6:0 view A overlap, 22:16 view B overlap, each 16 to 64, else refused
     - 0x00100010
   * - 0x018
     - VIEW_LATENCY
     - RO
     - 10:0 cycles from a left camera's line start at the top ports to its view line start at the top ports: 52 in
       releases 1.0 to 3.2, 51 in releases 4.0 and 4.1
     - 

Partition k, window base 0x2000 x (k + 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Offsets are from the window base; ``cfg_addr`` carries offset bits 12:2.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
   * - 0x000
     - CONTROL
     - RW shadow
     - 0: update enable; 5:4: rate (0 to 3)
     - 0
   * - 0x004
     - TARGET_RG
     - RW shadow
     - 11:0 green target, 27:16 red target
     - 0
   * - 0x008
     - TARGET_B
     - RW shadow
     - 11:0 blue target, 27:16 plate window
     - 0
   * - 0x00C
     - DELAY
     - RW shadow
     - 1:0 red, 5:4 green, 9:8 blue line delay; refused if a field is 3 or the sum exceeds 4
     - 0
   * - 0x010
     - LATENCY
     - RO
     - 7:0 L_P: 41 in releases 1.0 to 3.2, 40 in releases 4.0 and 4.1 (two taps), which tells the variants apart; a
       pixel-domain read, answered once ``pix_clk`` runs and the pixel domain is out of reset
     - 
   * - 0x014
     - WB_DISTANCE
     - RO, write clears
     - 3:0 longest gain read to write-back distance since cleared, 0 if none
     - 0
   * - 0x018
     - WB_DROPS
     - RO, write clears
     - 15:0 dropped write-backs, saturating
     - 0
   * - 0x01C
     - FORMAT
     - RO, write clears
     - 15:0 refused line starts, 31:16 malformed accepted lines, each saturating
     - 0
   * - 0x020
     - LINES
     - RO
     - 15:0 accepted lines since reset, wrapping
     - 0
   * - 0x400 + 4w
     - MAP[w], w = 0 to 255
     - RW table
     - 15:0 offset of output 2w, 31:16 offset of output 2w + 1
     - kept
   * - 0x1000 + 8p
     - GAIN[p] low, p = 0 to 511
     - RW table, staged
     - bits 31:0 of pixel p's gain bank word
     - kept
   * - 0x1004 + 8p
     - GAIN[p] high
     - RW table, staged
     - bits 63:32 of pixel p's gain bank word
     - kept

Shadow registers read back the value last written, with unlisted bits 0.
Writes to read-only registers have no effect and no error. A write to a
write-clear register clears it, but an event in the same cycle still counts.
WB_DISTANCE counts only write-backs that reach the bank. The staged low half
of GAIN and the read latch of its high half are cleared to 0 by the pixel
reset. The working copies take the shadow values at an accepted line start
with ``cam_apply``. Settings reset with the pixel domain, to 0 except OVERLAP
and the stitchers' working overlaps, which reset to 16. The tables keep their
contents.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - pixel read and gain write-back on one bank in one cycle
     - the read wins; the write-back is dropped and counted in WB_DROPS. Cannot happen with lines that ``camera_input`` accepts.
   * - APB table access and the gain loop or the resampler
     - the access waits until the stage that uses the table is idle (gain banks: from a line start entering the input stage to its last write-back; map: until its last read), so it lands between lines and takes effect from the next whole line. After 1,024 pixel cycles without an idle cycle it ends with ``pslverr`` and no effect.
   * - line start arriving while a table access is granted
     - the line start wins; an access is granted only when no accepted line start is in the input registers, so the line's first read finds the bank free
   * - GAIN[p] low write, then high write
     - the low write is staged with no table change; the high write commits {high, staged low} to word p in one cycle. A line start between the two halves changes nothing: the word is whole before and after.
   * - GAIN[p] low read, then high read
     - the low read reads the whole word and latches bits 63:32; the high read returns the latch without a table access, so the halves are of one word
   * - GAIN high write without a low write, or high read without a low read
     - uses the last staged low half or the last latched high half
   * - APPLY write and line starts
     - each view arms at the write. The pair window opens only at the first line start of a pair, a line start of the view with no line start of the same view in the 64 cycles before it, and both cameras' line starts in that cycle and the 64 cycles after it carry ``cam_apply`` (up to release 3.0). From release 3.1 every marked line start restarts the marking, so the view's line starts in the 64 cycles after the latest marked one carry ``cam_apply`` and a pair whose first start is marked is marked whole. A write that crosses before the first line start of a pair applies at that pair. One that crosses in the cycle of either line start of a pair, or between them, applies at the next pair, so both cameras and the overlap change on the same output line. A write while a view is armed keeps it armed once.
   * - APPLY read while a pair applies (from release 2.1)
     - the view's APPLY bit reads 1 until both partitions of the view have applied a marked line start, which the top sees 108 cycles after the pair's first line start in releases 2.1 and 3.0, and 108 cycles after the window's latest marked line start from release 3.1 (the bit reads 0 from 109 cycles after it; for a pair alone, its second start). A marked line start that a partition refuses leaves the view armed, and the next pair applies again. A write while the window is open keeps the view armed past it. The host writes a view's shadows (its partitions' settings, and its OVERLAP field with the other view's field written unchanged) only while that view's APPLY bit reads 0. A bit at 1 for more than a few line periods means a camera of that view sends no accepted line start (read the partitions' refused counters). Release 2.0 disarms 64 cycles after the first line start whatever the partitions did. The verdict follows L_P (T0 + 1 + L_P + 1 + 64 + 1), so in releases 4.0 and 4.1 every such count is one cycle shorter: 107 cycles, APPLY 0 from 108.
   * - shadow write and line start with ``cam_apply`` in one cycle
     - the apply copies the shadow value from before the write
   * - OVERLAP write and the stitcher's output line start
     - the stitcher loads the shadow only at the output line start of an applied line
   * - ``pix_rst_n`` alone during an APB transfer
     - in any cycle of the transfer, the transfer ends within a bounded time: with ``pslverr`` once the pclk side sees the pixel reset, or normally if it completed first. A write either completes whole or has no effect; one that ends with ``pslverr`` for this reason may have taken effect, so the host rewrites what it was writing when STATUS bit 0 shows a pixel reset. A request that arrived before the reset is never repeated after it.
   * - ``presetn`` alone during a transfer
     - the APB master is reset too; the transfer is abandoned. A pixel-side request not yet committed is cancelled (``cfg_valid`` falls); one already committed has taken whole effect. The first transfer after release is served normally.
   * - both resets together
     - both sides start clean; tables keep their contents
   * - access in the first pclk cycle after ``presetn`` releases
     - held with wait states until the APB side leaves reset at the third pclk edge after the release, then served normally,
       a pixel-domain request included with ``pix_clk`` running (APB transfers)
   * - access in the first pclk cycle after ``pix_rst_n`` releases
     - ID and STATUS answer in the first access cycle. A pixel-domain request ends with ``pslverr`` and prdata 0 in its
       first access cycle while STATUS bit 1 is set at the edge that ends its setup phase (with ``pix_clk`` running, a
       setup phase that ends at or before the third pclk edge after the release), and is served normally after that
   * - camera line start during pixel reset
     - ignored, as is a line start sampled at the first three ``pix_clk`` edges after ``pix_rst_n`` releases. The first one
       from the fourth edge on is accepted

Minimum reset lengths: ``pix_rst_n`` and ``presetn`` low for at least 60 ns in
``func`` and 120 ns in the test modes. The edge counts after a release are
one edge later where the release falls inside a synchronizer flop's setup
window.

While ``pix_rst_n`` alone is low, from the first ``pix_clk`` edge after it
falls, the partitions and stitchers hold their outputs at 0. APB requests to
pixel-domain addresses then end with ``pslverr``, and ID and STATUS answer.
While ``presetn`` alone is low, the pixel pipelines keep running with their
settings, and ``pready`` and ``pslverr`` are 0 from the first pclk edge after
it falls.
