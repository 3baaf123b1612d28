R24 Release 4.0: the two-tap derivative
=======================================

Both levels of release 4.0 were synthesized and laid out again from release
3.1's sources with the partition at TAPS = 2 (``make r4-gds``), and signed off
with ``--record`` on the build of commit ddca060: SIGNOFF PASS
``nrfe_camera_r4`` (29 checks) and SIGNOFF PASS ``nrfe_top_r4`` (30 checks).
Every project check of release 4.0 then ran on that build and passed. The
bad inputs of release 4.0's own checks (floorplan, abstract, spares, bench
on release 3.1, latency assertion) failed as they must; those of the shared
checks (scan, four-state reset, flat timing, IR and current, worst paths)
run on release 2.0's layouts in ``make signoff`` and were not run here. The layout took about five minutes a
level at four threads, and each sign-off about 20 minutes at seven.

.. code-block:: text

   SIGNOFF PASS nrfe_camera_r4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nrfe_top_r4: 30 passed; not applicable: frozen, rebuilt, faults, record

Size and outline
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1 (partition of 3.0)
     - release 4.0
   * - partition cells at synthesis, of them flops
     - 24,334, 4,950
     - 17,126, 4,262
   * - partition logic, buffers, clock gates (cells)
     - 16,265, 3,043, 74
     - 10,742, 2,052, 68
   * - partition standard-cell area at synthesis
     - 433,060 um2
     - 334,418 um2
   * - top cells at synthesis, of them flops
     - 7,926 (R22)
     - 7,969, 2,420
   * - partition outline
     - 1,080.00 x 1,270.08 um
     - 1,020.00 x 1,190.70 um (1,214,514 um2, goal 1,214,600)
   * - die
     - 2,250.24 x 2,925.72 um
     - 2,130.24 x 2,770.74 um (5,902,341 um2, goal 5,902,400)
   * - utilization at the floorplan, after the layout
     - 62.5% (R19)
     - 60.8%, 69.4% of the rows with buffers and spares
   * - placed cells, partition / top (fill left out)
     - 
     - 22,802 / 13,640

The floorplan script derived the outline itself: at 1,020 um the cells need
1,175.97 um of height and the die relation allows 1,190.70 um. The band is
306.18 um, the spine 90 um, the column 214.6 um, and the bands 236.4 um
(resampler), 69.4 um (line delay) and 140.5 um (correction). ``make
r4-floorplan-check`` passes (60.8% at the floorplan, height equal to the die
relation's); its bad cases fail: the same floorplan at 1,080 um (49.1%) and
the height one row short.

Flops by unit at synthesis (hierarchical names; the logic cells carry no
unit in their names, and the power breakdown below places them):

.. list-table::
   :header-rows: 1

   * - unit
     - release 3.0
     - release 4.0
   * - resampler
     - 2,955
     - 2,267
   * - correction
     - 648
     - 648
   * - gain update
     - 526
     - 526
   * - line delay
     - 344
     - 344
   * - configuration
     - 341
     - 341
   * - camera input
     - 104
     - 104
   * - partition level (ports)
     - 32
     - 32

Unnamed logic cells fall from 19,342 to 12,828.

Timing
------

Sign-off slack in ns, worst of each mode and corner (func at the slow corner
is setup, at the fast corner hold):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - partition setup / hold
     - top setup / hold
   * - func, slow
     - +0.096 / +0.182
     - +0.456 / +0.219
   * - func, typical
     - +1.417 / +0.111
     - +1.600 / +0.118
   * - func, fast
     - +2.125 / +0.066
     - +2.134 / +0.058
   * - shift and capture, slow
     - +28.171 / +0.182
     - +26.558 / +0.219
   * - shift and capture, fast
     - +29.842 / +0.066
     - +29.191 / +0.058

Release 3.1: partition +0.232 / +0.050, top +0.801 / +0.072. The
partition's worst setup path is now the reset's recovery from the
``pix_rst_n`` pin (the port budget of 2.5 ns, then 28 buffers to the
correction and gain-update bands at the far edge, +0.096 ns). Its SRAM reads
follow at +0.379 ns (3.1: +0.232 ns). Flat timing across the levels passes
in all six sessions (setup +0.379 ns, hold +0.058 ns off the ports; 3.1:
+0.231 / +0.050). The early port registers lie within 0.037 ns (slow) and
0.016 ns (fast) of their mean.

SRAM clock (design review RV31-4, DR4-6). The clock-tree step gave every
SRAM a buffer of its own, three levels up for four of them and two for
``gain_bank_odd``, whose next net up had no room. On the flow's extraction,
without derating, each SRAM is clocked before its earliest capture register
at both corners (``final_sram_clock.rpt``):

.. code-block:: text

   SRAM                                   slow  capture   margin     fast  capture   margin
   u_correction.gain_bank_even.u_macro   1.326    1.704   +0.378    0.516    0.667   +0.151
   u_correction.gain_bank_odd.u_macro    1.585    1.691   +0.106    0.604    0.660   +0.056
   u_line_delay.line_buffer_a.u_macro    1.397    1.760   +0.364    0.541    0.667   +0.127
   u_line_delay.line_buffer_b.u_macro    1.397    1.761   +0.364    0.541    0.667   +0.126
   u_resampler.resample_map.u_macro      1.336    1.676   +0.340    0.512    0.637   +0.125

The sign-off times the launch late and the capture early by 5% OCV, so its
worst SRAM read (``gain_bank_odd``) shows the SRAM's clock at 1.57 ns and
the capture register's at 1.52 ns: still 0.05 ns late there, against
1.78 to 1.81 and 1.63 to 1.67 ns in release 3.1. The other SRAMs' reads have
+0.594 to +0.772 ns and do not appear in the sign-off's path report. The
worst-path table (``make worst-paths``) has a row for each SRAM's worst read.

Clock arrival at the partition's flops (design review PW-4, tried again):
the mean insertion delay published for the top is 1.661 ns (release 2.0:
1.525, release 3.0: 1.795), so the smaller partition brings back about half
of release 3.0's lateness. One further trial, not kept, moved every clock
gate to the centroid of its sinks before the tree was built: the mean
arrival at the placement estimate rose from 1.647 to 1.842 ns, since the
builder then balances the ungated flops to longer gated branches.

Power, IR and current
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1 (R19, R22)
     - release 4.0 estimate
     - release 4.0 (R24)
   * - partition power, typical corner
     - 84.13 mW
     - 73.2 mW (goal 77.0)
     - 72.62 mW
   * - block power, typical corner
     - 368.26 mW
     - 324.5 mW (goal 340.0)
     - 322.47 mW
   * - partition / block power, fast corner
     - 
     - 
     - 91.3 / 404.5 mW
   * - static drop at peak, partition VDD / VSS
     - 0.191% / 0.181%
     - 
     - 0.189% / 0.206%
   * - static drop at peak, top VDD / VSS
     - 0.490% / 0.560%
     - 
     - 0.422% / 0.439%
   * - both levels at 1.25 x peak, VDD / VSS
     - 0.851% / 0.927%
     - 
     - 0.764% / 0.807%
   * - worst current density, partition (fast)
     - 42.0% of the allowance
     - 
     - 41.4% (VSS Metal1)
   * - worst current density, top (fast)
     - 65.7% of the allowance
     - 
     - 54.9% (VDD Metal1)

The partition by class (``make power-breakdown``), release 3.0 (R19) against
4.0: clock tree 9.07 / 7.70 mW, clock pins 13.86 / 11.30, flop data 16.32 /
13.14, SRAM 31.06 / 31.06, combinational 13.83 / 9.42. By unit in 4.0:
correction 26.27, line delay 20.04, resampler 12.73 (window flops 3.45, tap
selects 3.86, map SRAM 0.96, the rest 4.45), gain update 9.33, configuration
2.13, input 1.64, ports 0.49 mW. The weighted sum of two taps carries no
``cubic`` name, so the breakdown counts it in the resampler's rest. The top's
Metal1 rails did not reach release 3.0's density (design review DR4-9): the
top's own power is 322.47 - 4 x 72.62 = 32.0 mW, as in release 3.0, and the
band is wider at 306.18 um.

Other checks
------------

- Scan shift and capture through every chain: partition 2 chains of 2,131,
  top chains 0 to 7 of 2,419 to 2,422 and chain 8 of 87 (release 3.1: 2,475;
  2,763 to 2,767; 87). Four-state reset: 6 control outputs known on every
  cycle after reset.
- Spares: partition 7 clusters (301 spares), top 19 clusters (817 spares),
  worst wire distance 450 um and 440 um against 460 um. By the APPLY window
  group (38 registers), 13 full clusters within reach hold two fixes the
  size of release 1.1's (52 NOR2 for 52 needed). Every bad case fails.
- Equivalence of both final netlists with release 4.0's RTL: EQUIVALENT.
- Abstract: the top's stages and the GDS merge read the views that the
  partition's build recorded; release 3.1's abstract, and release 3.1's
  insertion delay beside release 4.0's abstract, each fail.
- Clock trunk at twice the minimum width or more, TopMetal2 wide pairs 5.0 um
  apart at the closest, DRC 0 and LVS clean at both levels.
- Bench: every run passes on release 4.0 in the sign-off and in the
  simulator with the resampler's line-start and the partition latency
  assertions bound (``make tb-r4-bench``); the latency assertion fires on
  release 3.1 (``make tb-r4-latency-bad``); ``make eco-bench-3.1`` passes
  (only ``apply`` with ``two_taps`` fails on release 3.1, 5,391 errors).
  Sustained run: one stitched line per 1,024 cycles, write-back in 9.
- Coverage: partition 98.9% lines and 98.7% branches, top 99.3% and 99.2%.
  Mutants: partition 30 of 30 and 16 of 20 control (seed 2: 27, 19; seed 3:
  27, 15), top 29 of 30 and 18 of 20 (seeds 2 and 3: 27, 18). The seed
  draws ran on the bench before its last ``reset_apb`` case.

Not checked
-----------

The sign-off's notes on both levels: DRC ran without the density rules and
without looking inside the SRAMs (the kit's) or, at the top, the partition
(passed in its own run); the router's checker skips some LEF58_ENCLOSURE
rules, and nets with a non-default rule were held to the LEF's spacing, not
to their rule's; power comes from a run without cell delays, so glitch power
is left out; 246 of 14,134 compare points of the partition's RTL check (the
correction's partial products) and 91 of 8,282 at the top (the stitchers'
product registers) rest on 20,000 random cycles, not on a proof; the
equivalence and RTL checks compare with ``scan_en`` at 0 and leave the scan
outputs out.

What failed
-----------

- The first partition placement left one SRAM read register far from its
  pin (``map_word[16]`` at 270 um above it, -0.163 ns after routing): the
  timing-driven placement had put inverters on the SRAM output, which the
  move did not follow. The move now follows inverters as well as buffers
  (switch ``SRAM_READ_CELLS``).
- The first SRAM clock step used a margin of 0.05 ns at the placement
  estimate and put the buffer inside the halo; on extraction the SRAMs were
  up to 0.07 ns late. It also gave the buffer and its net one name, which the
  sign-off's netlist reader refused (rtl, structure, crossings, equiv ended in
  ERROR). Both fixed before this run (design review DR4-5, DR4-6).
- A first top run read the partition's views before the check of them was
  in every stage; it was thrown away.
- ``gain_bank_odd``'s clock stays 0.05 ns late of its capture registers at
  the sign-off's derated timing (above). Not fixed in this release: its next
  net up is full, and the step does not yet climb past a full net.
