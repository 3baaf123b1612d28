Release notes
=============

Releases 3.2 and 4.1 are current, one of each variant: 3.2 (four taps) and
4.1 (two taps). Releases 1.0 to 4.0 stay as released and are superseded.
The SHA-256 of each released final DEF and GDS file, taken before the next
release's flow was added, is in runs/release_hashes.txt; ``make
release-hashes`` (in every ``make signoff`` and ``make ci``) checks the
released levels that the current releases still build: release 3.0's
partition, which release 3.2 keeps, release 4.0's, which release 4.1's ECO
starts from, and releases 3.2's and 4.1's own levels once recorded. rtl/,
tb/ and model/ are as released in 1.0, and release 1.1's fixes and the
later releases' changes are patches in eco/ and eco/2.0/ to eco/4.1/. Every
run named here has a record in runs/ under its name and a row in the run
table, and the integration notes give each release's drop-in in full.

``make signoff`` rebuilds both current releases from a clean checkout to
GDS and runs the full sign-off of their four levels (``nrfe_camera_r3``,
``nrfe_top_r32``, ``nrfe_camera_r41``, ``nrfe_top_r41``) in two lanes side
by side. It checks the released builds' SHA-256, proves every level's final
netlist equal to its RTL, and for each release takes power again at the fast
corner and runs the project's own checks, the release's own checks, the
worst-path excerpts and the sign-off tables, then every check's bad input.
The earlier releases' flows, ECO scripts and patches stay in flow/ and eco/
outside ``make ci`` and ``make signoff``; at commit bbd5766 ``make signoff``
rebuilds and signs off releases 1.0 to 4.0 (R25).

``make handoff`` builds the GDS, LEF, Liberty per corner and per test mode,
netlist, SPEF and SDC of both levels of release 3.2 and the sign-off tables
into ``build/handoff/3.2/``; ``TOP_RELEASE=4.1`` gives release 4.1's in its
own folder.

Releases 3.2 and 4.1
--------------------

Both mend the "pixel domain in reset" flag of the top (design review RP-1)
and time ``scan_en`` in capture (RP-2); the function is otherwise their
predecessors' (3.1, 4.0), cycle for cycle at the ports once the pixel
domain runs.

- The flag. Releases up to 3.1 and 4.0 set it from the pclk half's reset
  alone, which follows the resets' pins, so with ``pix_clk`` stopped STATUS
  read 0x1 and a pixel-domain read held the bus until ``pix_clk`` ran. In
  release 3.2 and 4.1 three ``pix_clk`` flops cleared by the crossing's raw
  reset count the edges after its release, and a synchronizer without a
  clear brings the count into pclk, so the flag stays set until the pixel
  domain has left reset: with ``pix_clk`` running it still clears at the
  third pclk edge after the release; with ``pix_clk`` stopped STATUS reads
  0x3 and a pixel-domain transfer ends with ``pslverr`` in its first access
  cycle (eco/3.2/rtl-pixel-released.patch, on both variants' sources).
- The bench run ``clock_stopped`` (eco/3.2/tb-pixel-clock-stopped.patch),
  chained before ``reset_both``: pix_clk stopped from power-up, both resets
  pulsed and released in func mode, STATUS 0x3, a LATENCY and a
  VIEW_LATENCY read and a TARGET_RG write each refused in the first access
  cycle, then pix_clk started, STATUS bit 1 clearing and every LATENCY at
  L_P. It powers up as every run does, with the resets dropped in test mode
  so that the simulated clears reach every flop. ``make eco-bench-3.2`` and
  ``make eco-bench-4.1`` run each new bench on release 3.1's and 4.0's RTL
  and pass only when that chain fails there (two errors) and every other run
  passes.
- ``scan_en`` is timed in capture at both levels: 0 to 9 ns at the top's
  pin against each test clock, 0 to 15 ns at the partition's pin
  (specification, Timing budgets). The partition's timing views are written
  from constraints/nrfe_camera/views.sdc and carry its setup and hold, so
  the top's capture timing checks its tree against them. ``make
  scan-en-arrival`` measures the tree against the partition's share (R26:
  1.07 to 13.80 ns in release 3.2, 0.91 to 14.31 ns in 4.1).
- Buffers at the ``scan_en`` pins (RP-3): release 4.0's partition pin drove
  a scan flop's enable, and release 3.2's first top layout one at the top.
  Release 4.1's partition is release 4.0's routed layout with one buffer in
  a filler's place beside the pin (flow/nrfe_camera/port_buffer.tcl; the
  frozen table of ``nrfe_camera_r41``: one cell added, none moved, two nets
  routed again); both tops put a buffer at the pin after placement.
- Layout. Release 3.2 keeps release 3.0's partition (DEF and GDS as
  released) and lays out its top again with release 2.0's settings and
  release 1.1's pins; release 4.1 lays out its top with release 4.0's
  settings and pins (flow/nrfe_top/pins_4.0.tcl, from release 4.0's routed
  DEF; RP-4). The earlier tops' ECO scripts (releases 1.1, 2.1 and 3.1) are
  not needed by the new layouts.

Runs
~~~~

R26 (``--record``, on the working tree's build of commits 5badd7e to 821ef05,
which R27's clean build equals by SHA-256) signed off both
partitions and ran the tops: SIGNOFF PASS ``nrfe_camera_r3`` (84.13 mW,
setup +0.232, hold +0.050 ns) and ``nrfe_camera_r41`` (72.62 mW, +0.096,
+0.062 ns); both tops passed every check but gatesim, where
``clock_stopped`` failed from one random start (the first ``pix_clk`` edge
computed from the random power-up state before the reset took hold, and the
resampler's assertion fired), which the run's power-up clear mends (commit
2178573). R27, ``make signoff`` with the release bars from a clean checkout
of 8677343, gave SIGNOFF PASS at all four levels with the same figures
(record within 2% of R26's), release 3.0's and 4.0's partitions as released,
every level equivalent to its RTL, every project check of both releases
passing and every bad input failing as it must, exit 0, in 158 minutes
beside a CI run; its clean build equals R26's by SHA-256, and releases 3.2's
and 4.1's level hashes were recorded from it.

Build, CI and sign-off
~~~~~~~~~~~~~~~~~~~~~~

- ``make r32-gds`` and ``make r41-gds`` build each release to GDS, ``make
  r32-equiv`` and ``make r41-equiv`` prove both levels' final netlists,
  ``make r32-images`` and ``make r41-images`` draw the tops.
- Own checks in ``make signoff``: release 3.2's ``check-floorplan-camera``,
  ``check-floorplan-top``, ``spare-check-camera``, ``r32-abstract-check``,
  ``r32-spare-check``, ``r32-lef-compare``, ``eco-bench-3.2``,
  ``tb-r32-starts`` and the power breakdown; release 4.1's
  ``r4-floorplan-check``, ``check-floorplan-top``, ``r41-abstract-check``,
  ``r41-spare-check``, ``r41-lef-compare``, ``eco-bench-4.1``,
  ``tb-r41-bench`` and the power breakdown; for both, the scan shift,
  four-state reset, flat timing, power tables and ``scan-en-arrival``. The
  bad inputs run on release 3.2's levels.
- ``make ci`` runs the function checks of both new tops and the partitions'
  benches beside both releases' layouts, then the new bench cases, the
  benches in the simulator, the gates, floorplan, abstract, spare and
  drop-in checks, equivalence, the released hashes and the early sign-offs.

Drop-in
~~~~~~~

Each top's abstract equals its predecessor's in outline, pins, pin shapes,
pin order and obstructions (``make r32-lef-compare``, ``make
r41-lef-compare``, against the released abstracts in eco/3.1 and eco/4.0);
the pins' antenna figures change. Every mask of the top cell is new, the
scan chains are new (release 3.2: 2,765 or 2,766 flops in top chains 0 to 7
and 89 in chain 8; release 4.1: 2,420 to 2,422 and 89), and every timing,
power and parasitic view must be taken again.

Open
~~~~

- Release 4.1's partition keeps release 4.0's open points, release 3.2's
  partition release 3.0's.
- The router warns of overflow at the mouth of the channel between the
  south partitions, where the south pins' nets reach the band; release
  4.1's first top layout stopped there (RP-5), the final one routed clean.
- A ``pix_clk`` that stops after the pixel domain has left reset is not
  seen by the flag (RP-7).

Release 4.0
-----------

Release 4.0 is a cost-down variant for sorters that accept linear
resampling: ``nrfe_camera`` is built with TAPS = 2 from release 3.0's
partition RTL, and the top from release 3.1's with its copy of the partition
latency following (eco/4.0/rtl-two-taps.patch). L_P is 40, VIEW_LATENCY 51,
the offset clamp reaches 23 pixels, and the APPLY verdict falls at T0 + 107.
Host software tells the variants apart by LATENCY (40 against 41). It is a
new hardening of both levels, not an ECO: the floorplan script derived a
partition of 1,020.00 x 1,190.70 um and a die of 2,130.24 x 2,770.74 um
(5.90 mm2 against 6.58), and grid, clock trees, scan, spares and routing were
built again by release 2.0's stage scripts with switches that earlier
releases leave unset (specification, Release 4.0). Both variants keep the
cell names ``nrfe_camera`` and ``nrfe_top``; release 4.0's top checks every
partition view it reads against the record of its own partition's build, and
the two cannot share a library.

The plan and the floorplan were read before sign-off by a reader with no part
in them (design review DR4-5 to DR4-14); with the plan's own review (DR4-1
to DR4-4) and RV31-1 to RV31-4 each finding has its test or run. The bench
patch in eco/4.0 was written from the specification by a reader who did not
write the RTL: a ``two_taps`` run after ``apply`` (LATENCY and VIEW_LATENCY
held at 40 and 51, offsets of 22 to 23 pixels resampled and checked against
the model at two taps, view line starts 51 cycles after their left camera's,
the verdict at T0 + 107), the verdict cases of ``apply_refused`` and
``apply_marking`` taken from L_P, and a ``reset_apb`` case for a surviving
mutant. ``make eco-bench-3.1`` passes only when ``two_taps`` fails on
release 3.1 and every other run passes there. ``make tb-r4-bench`` runs
every bench run in the simulator with the resampler's line-start assertion
and a partition latency assertion (every output line start 40 cycles after
an input line start) bound in, and ``make tb-r4-latency-bad`` sees the latter
fire on release 3.1.

Runs
~~~~

R24 signed off both levels with ``--record`` on the build of commit ddca060:

.. code-block:: text

   SIGNOFF PASS nrfe_camera_r4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nrfe_top_r4: 30 passed; not applicable: frozen, rebuilt, faults, record

Partition 72.62 mW (goal 77.0, release 3.0: 84.13), block 322.47 mW (goal
340.0, release 3.1: 368.26), setup +0.096 / +0.456 ns and hold +0.066 /
+0.058 ns, IR of both levels at 1.25 x peak 0.764% VDD and 0.807% VSS,
current density 41.4% and 54.9% of the allowance. Run record R24 has the
figures beside release 3.1's and what failed on the way. The release run
R25, from a clean checkout of faa821b with the release bars, gave SIGNOFF
PASS at all eleven configurations, found every released hash unchanged and
rebuilt release 4.0 equal to R24's build by SHA-256, passed every project
check and failed every bad input as it must, and ended with exit status 0
after 230 minutes.

Build, CI and sign-off
~~~~~~~~~~~~~~~~~~~~~~

- ``make r4-gds`` builds both levels to GDS, ``make r4-equiv`` proves both
  final netlists against release 4.0's RTL, and ``make r4-images`` draws
  them.
- Release 4.0's own checks in ``make signoff``: ``r4-floorplan-check`` (and
  its bad outlines), ``check-floorplan-top``, ``r4-abstract-check`` (and
  release 3.1's views as its bad case), ``r4-spare-check``,
  ``eco-bench-3.1``, ``tb-r4-bench`` (``tb-r4-latency-bad``) and the power
  breakdown.
- ``make ci`` now runs the function checks of release 4.0's two levels in
  place of release 3.0's partition and 3.1's top (moved to ``make
  signoff``), with release 4.0's and release 2.0's and 2.1's layouts beside
  them, and release 4.0's gates, checks and equivalence.
- ``make signoff`` runs its eleven sign-offs in two lanes of seven threads
  and builds release 4.0 beside the other releases.

Drop-in
~~~~~~~

A new outline, new pins along the shorter edges and new supply taps; the
scan chains are shorter (partition 2 x 2,131 flops, top chains 2,419 to
2,422 and 87), so release 3.1's patterns do not fit. ``make handoff
TOP_RELEASE=4.0`` builds the views into ``build/handoff/4.0/``. The
integration notes give the rest.

Open
~~~~

- ``gain_bank_odd`` is clocked 0.05 ns after its capture registers at the
  sign-off's derated timing, since the tree step does not climb past a full
  net (RV31-4; the other four SRAMs are early by 0.34 to 0.38 ns on the
  flow's extraction).
- The partition's worst setup path is the reset's recovery from its pin,
  +0.096 ns, through 28 buffers to the far bands.
- The partition's mean clock arrival is 1.661 ns (release 2.0: 1.525);
  moving the clock gates to their sinks made it later (PW-4, R24).
- The power breakdown finds no ``cubic`` names at two taps and counts the
  weighted sum in the resampler's rest.

Release 3.1
-----------

Release 3.1 fixes the APPLY marking of the top (design review RV21-1) in
metal, on release 2.1's routed top that release 3.0 keeps, around release
3.0's partition (specification, Apply and Fix in metal). Every marked line
start now restarts the window's marking, so a pair whose first start is
marked is marked whole even after a stray start, and APPLY reads 0 from 109
cycles after the window's latest marked start.

The fix moves one input of 14 of release 2.1's spare gates to two new
signals a view, built on 4 more spares. It adds, removes, resizes and moves
no cell, and in the block's GDS only the top cell's Metal1 to Metal5 and
Via1 to Via4 change (``make r31-mask-list``). The partition, the abstract,
the scan chains, the latency and the line timing are release 3.0's. The rule
and the plan were read against the design before the RTL was written and
again before sign-off (design review MR-1 to MR-9, MS-1 to MS-8).

The patch in eco/3.1 gives the testbench the ``apply_marking`` run and the
resampler's line-start assertion, and the new outcome of the earlier cases
that change by design. The new cases fail on release 3.0's RTL and pass on
3.1's (``make eco-bench-3.0``). The testbench notes as patched are in
``build/r31/src/tb/README.rst`` after ``make r31-sources``.

Runs
~~~~

Run R22 signed off release 3.1 with ``--record`` on the build of commit
3a18bc9:

.. code-block:: text

   SIGNOFF PASS nrfe_top_r31: 31 passed; not applicable: rebuilt, faults, record

The release run R23, ``make signoff`` with the release bars from a clean
checkout of the release commit 0a51194 (184 minutes on 8 cores), rebuilt
every release's levels and gave SIGNOFF PASS at all nine configurations. Every
project check of every release passed and failed on its bad input, the
released builds' SHA-256 were unchanged, and release 3.1's clean build
equals by SHA-256 the one that R22 signed off. The sign-off tables and the
worst paths of release 3.1 come from R23.

.. code-block:: text

   SIGNOFF PASS nrfe_camera: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nrfe_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS nrfe_top_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS nrfe_camera_r2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nrfe_top_r2: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS nrfe_top_r21: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS nrfe_camera_r3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nrfe_top_r3: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS nrfe_top_r31: 32 passed; not applicable: rebuilt, faults

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures are those of run R22 on release 3.1's top (commit 3a18bc9) and of
run R19 on release 3.0's partition, which release 3.1 keeps (commit
6ad0008), unless the row names another run. Release 3.0's, 2.1's or 2.0's
figure stands in parentheses where it differs. Release 3.0's top figures
equal release 3.1's wherever a row gives no other. Release 2.1's are in run
record R16 and release 2.0's in R14.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - partition
     - top
     - run
   * - peak power, typical corner, sign-off workload
     - 88.5 / 386.0 mW (release 3.0's goals)
     - 84.1 mW (2.0: 105.6)
     - 368.3 mW (2.1: 454.2)
     - R19, R22 sign-off, goals
   * - release 3.0's function at the ports against release 2.1, every bench run and release 3.0's window run, two seeds of sustained and window, cycle by cycle
     - no difference
     - 15 of 15 runs equal
     - 15 of 15 runs equal
     - ``r3-port-compare`` (R22)
   * - a pair after a stray line start is marked whole (RV21-1), every row of release 3.1's outcome table, APPLY read back
     - every case
     -
     - 13 cases on both views pass on 3.1; 7,129 errors on 3.0 (and 4,396 in ``apply_refused``, whose late starts now expect 3.1's outcome)
     - bench ``apply_marking``, ``make eco-bench-3.0`` (R22)
   * - no line start reaches a resampler while its line or tail is active
     - never
     - holds in all 12 runs; fires once on a forced start
     -
     - ``tb-resampler-starts``, ``tb-tail-start-bad`` (R22)
   * - partition abstract against release 2.0's: outline, pins, pin shapes, pin order, obstructions
     - equal
     - equal (antenna notes only)
     -
     - R19 ``r3-lef-compare``
   * - block GDS of release 3.0 against release 2.1's, outside the partition cell
     - unchanged
     -
     - unchanged; top DEF SHA-256 as released
     - R19 ``r3-mask-list``, ``release-hashes``
   * - metal-only fix of release 3.1: cells added, removed, resized, moved; masks; nets rerouted
     - 0; metal and via of the top cell only, partition unchanged; <= 21
     -
     - 0, 0, 0, 0; Metal1 to Metal5, Via1 to Via4 of nrfe_top; 19
     - R22 sign-off, ``r31-mask-list``
   * - top abstract of release 3.1 against release 3.0's
     - equal
     -
     - equal
     - ``r31-lef-compare`` (R22)
   * - setup slack, pix_clk 6.45 ns, slow corner, 5% OCV, 0.2 ns uncertainty
     - >= 0
     - +0.232 ns (2.0: +0.246)
     - +0.801 ns; count registers behind the fix +1.012 ns (2.1: +1.971)
     - R19, R22 sign-off, ``r31-paths``
   * - hold slack, fast corner, 0.05 ns uncertainty
     - >= 0
     - +0.050 ns (2.0: +0.048)
     - +0.072 ns; through the fix +0.205 ns
     - R19, R22 sign-off, ``r31-paths``
   * - flat timing across the levels, every mode, slow and fast
     - >= 0
     -
     - setup +0.231 ns, hold +0.050 ns (paths off the ports; 2.1: +0.245, +0.047)
     - R22 own check
   * - static IR drop at peak power, typical corner
     - 0.6% / 1.0%
     - 0.19% VDD, 0.18% VSS
     - 0.56% worst (2.1: 0.63%)
     - R19, R22 sign-off
   * - IR drop of both levels at 1.25 x peak power
     - 2.0%
     -
     - 0.851% VDD, 0.927% VSS (2.1: 0.891%, 1.059%)
     - R22 own check
   * - supply current density, every wire and via, at peak
     - 38.5% of the LEF DC limit
     - 42.0% of the allowance (VDD Metal1, fast corner; 2.0: 53.6%)
     - 65.7% of the allowance (VDD Metal1, fast corner; 2.1: 73.8%)
     - R19, R22 own check
   * - clock trunk width, pin to partition roots and first buffers
     - >= 2 x minimum
     - pass
     - pass
     - R22 own check
   * - TopMetal2 spacing where wider than 5 um over 50 um (TM2.bR)
     - >= 5 um
     - no TopMetal2
     - pass
     - R22 own check
   * - stitched line interval, sustained run
     - <= 1,024 cycles
     -
     - 1,024
     - bench ``sustained``
   * - gain read to write-back
     - <= 10 cycles
     - 9
     -
     - bench ``sustained``
   * - partition latency L_P
     - 41
     - 41
     -
     - LATENCY register, bench
   * - both cameras and the overlap apply on the same output line
     - every case
     -
     - every case passes
     - bench ``apply_pair``
   * - APPLY reads 1 until both partitions applied, refused and stray line starts
     - every case
     -
     - 15 cases pass on 2.1, 3.0 (release 2.1's bench) and 3.1 (its own), 20,073 errors on 2.0
     - bench ``apply_refused``, ``make eco-bench-2.0``
   * - window in place at every pointer phase, clamped taps, resets in each entry group
     - every case
     - 47 lines and 5 resets pass
     -
     - bench ``window`` (after ``edges``)
   * - early port registers about their own mean
     - <= 0.300 ns
     -
     - 0.034 ns slow, 0.012 ns fast
     - R22 own check
   * - DRC (no waiver), LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
     - R19, R22 sign-off
   * - coverage, lines and branches
     - 90%
     - 98.9%, 98.7%
     - 99.3%, 99.2%
     - R19, R22 sign-off
   * - mutants caught, all modules and control logic
     - 26 of 30, 14 of 20
     - 30, 16 (seed 2: 28, 19; seed 3: 27, 15)
     - 28, 18 (seed 2: 26, 18; seed 3: 27, 18)
     - R19, R22 sign-off
   * - scan shift and capture through every chain
     - pass
     - 2 chains of 2,475, 40 spare flops off them
     - 9 chains (2,763 to 2,767 and 87), 6 used spare flops on chains 0 and 4, 206 unused off them
     - R22 own check
   * - metal-only fix of release 2.1: cells added, removed, resized, moved; masks; nets rerouted
     - 0; metal and via only; <= 274
     -
     - 0, 0, 0, 0; Metal1 to Metal5, Via1 to Via4; 271
     - R16 sign-off, mask list
   * - spare cells: every register within the planned wire distance of an unused spare of every type
     - 460 um
     - 10 clusters, 430 cells, none used, worst 450.0 um
     - 13 clusters, 559 cells, 105 used (2.1: 101), worst 440.0 um
     - R19, R22 spare check
   * - cells (synthesized, ceiling)
     - 54,000 / 36,000
     - 24,334 (2.0: 23,940)
     - 7,926 (release 3.1's RTL; the layout keeps release 2.0's synthesis with both fixes)
     - R19, R22 sign-off
   * - outline (goal at RTL freeze)
     - 1,371,700 / 6,583,600 um2
     - 1,080.00 x 1,270.08 um
     - 2,250.24 x 2,925.72 um
     - R19 sign-off
   * - partition utilization at the floorplan
     - 62%
     - 62.5% (2.0: 61.8%), width kept as release 2.0's
     -
     - R19 floorplan
   * - die aspect, height over width
     - 1.3
     -
     - 1.3002
     - R03

Peak power, with all four cameras at full rate on random texture and every
gain updating, is 84.1 mW a partition and 368.3 mW for the block at the
typical corner in release 3.0, and 459.8 mW for the block at the fast corner
(1.32 V), where the current is highest (R19, release 2.1: 454.2 and 565.1
mW). The current-density figures above are the worse of the two corners.
The sign-off tables give both (run R23, release 3.1).

Build and checks
~~~~~~~~~~~~~~~~

``make r31-gds`` builds release 3.1 from its sources. It runs the three
syntheses of the cone, the cone (``r31-cone``), the plan on the free spares
(``r31-plan``), the patch and route on release 2.1's routed top
(``r31-patch``, ``r31-route``), the finishing stage and the block GDS with
release 3.0's partition. ``make r31-paths`` gives the worst paths through
the fix and ``make r31-images`` the picture.

With release 3.1, ``make ci`` runs the sign-off of lock, design, bench,
coverage and mutants for release 3.0's partition and release 3.1's top. It
also runs the new bench cases of release 3.1 failing on release 3.0, the
resampler's line-start assertion with its bad case, and release 3.1's fix in
metal with its gate, spare check, mask list and equivalence. To keep ``make
ci`` near 30 minutes, release 3.0's top function checks left it for ``make
signoff`` (release 3.1's top configuration checks the same partition RTL
with the newer top and bench), and release 3.1's three syntheses run side by
side. A clean-clone run of ``.ci/run`` took 27 minutes at 3a18bc9, beside
sign-off runs of release 3.1.

``make signoff`` adds the top of release 3.1, the equivalence of its netlist
and its own checks. These are the spare check after the fix, the mask list
by layer and by cell, the new bench cases, the line-start assertion and the
LEF comparison. It took 184 minutes in run R23 for releases 1.0 to 3.1.

Drop-in
~~~~~~~

Release 3.1 is a metal-only change of release 3.0's top. Nine masks of the
top cell change and the partition is unchanged. The block's abstract equals
release 3.0's (``make r31-lef-compare``) and the scan chains are release
3.0's, so release 3.0's scan patterns serve. The timing and power views must
be taken again. The integration notes give what host software sees of the
marking restart and the spares left after the fix.

Picture: `the fix, with the rerouted nets and the used spares
<images/nrfe_top_3.1_eco.png>`__.

Open
~~~~

- Under release 3.1 a camera that sends line starts less than 108 cycles
  apart keeps the window open and APPLY at 1 for as long as it does so
  (specification, Apply).
- The fix puts three gate levels more in front of the window's count
  registers. Their worst setup at the slow corner is +1.012 ns (release 2.1:
  +1.971 ns), and the top's worst slack is release 2.1's.
- The partition's later clock at its port registers stays as in release
  3.0.
- Control-logic mutant draws stay near their bar (partition 16 of 20, seed
  3: 15), their survivors shown unobservable at the ports. Flat timing
  judges the paths off the ports. Power comes from a zero-delay simulation,
  so glitch power is not counted.

Release 3.0
-----------

Release 3.0 respins the partition alone for power (specification, Power
recovery in release 3.0). The resampler's window is written in place, each
entry on its own clock gate. The partition takes 84.1 mW at the typical
corner (105.6 mW in release 2.0) and the block 368.3 mW (454.2 mW in release
2.1), against release 3.0's goals of 88.5 and 386.0 mW. Run R18 read where
release 2.0's partition spends its power, by unit and by class, and the plan
was read against the design before its RTL was written (design review PW-1
to PW-8). The top is release 2.1's routed top, unchanged.

The patch in eco/3.0 adds the ``window`` run and its survivor table to the
testbench.

Runs
~~~~

Run R19 signed off the partition with ``--record`` on the build of commit
6ad0008, and run R21 the top on the same build in the working tree of
commit 3ddae5c:

.. code-block:: text

   SIGNOFF PASS nrfe_camera_r3: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS nrfe_top_r3: 31 passed; not applicable: frozen, rebuilt, faults

R19 left the top of release 3.0 open on its frozen check and on the four ECO
goals that the check measures, which were listed as tool rows. They were a
fault of the configuration, not of the command (design review RV3-1). The
configuration named release 2.1's DEF both as the final layout and as the
frozen start, and the command refuses a comparison that cannot fail. Release
3.0 makes no change at the top, so its configuration now has no [frozen]
table and no ECO figure goals (the power goal stays), and signoff/pending is
gone. ``make release-hashes`` (the DEF's SHA-256, as recorded for release
2.1) and ``make r3-mask-list`` show that the top is release 2.1's.

The release run R20, ``make signoff`` with the release bars from a clean
checkout of b30890b (131 minutes on 8 cores), gave SIGNOFF PASS at seven of
its eight configurations. Release 3.0's top failed there on the frozen check
and the goals of the tool rows above, since corrected (R21). Release 3.0's
partition and top are therefore signed off: R19 signed off the partition,
R21 the top with its corrected configuration, and R23 both with the release
bars.

Results
~~~~~~~

The targets table of release 3.1 above holds release 3.0's partition
figures, its port comparison with release 2.1, its abstract and its block
GDS. The sizes against the estimates below are release 3.0's, which release
3.1 keeps, since its fix adds and removes no cell.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - as built
     - reason
   * - cells as placed, partition
     - about 27,000
     - 31,348 (30,108 in release 2.0)
     - TAPS = 4 is the top of the resampler's accepted range; scan and repair add about a quarter to the 24,334 synthesized cells, release 2.0 adds 430 spare cells, and release 3.0 adds the window's 59 clock gates and the trees below them
   * - cells as placed, top (own)
     - about 18,000
     - 13,049 (12,887 in release 1.1)
     - the top's full function takes 7,899 synthesized cells and 559 spare cells; nothing is added to reach a size
   * - cells as placed, block
     - about 126,000
     - 138,441 (133,481 in release 2.1)
     - four partitions and the top's own cells, SRAMs and spares included
   * - SRAMs
     - 22
     - 22
     - five a partition (two gain banks, two line buffers, the map) and two at the top
   * - die area
     - 5.7 mm2
     - 6.58 mm2
     - the estimate took 0.37 mm2 of SRAM a partition, without the map SRAM, and no edge strips for the supply buses

Build and checks
~~~~~~~~~~~~~~~~

``make r3-camera-views r3-gds`` builds release 3.0 from its sources. It runs
the partition's synthesis, its layout with spares, its views and GDS, and
the block's GDS from release 2.1's top DEF. ``r3-camera-place`` and
``r3-camera`` stop on the way, ``make r3-paths`` gives the worst paths of
the new structure and ``make r3-images`` the picture. ``make
power-estimate`` gives the power of a stage database before routing on the
sustained run's window (``POWER_ESTIMATE_DB``), and ``make power-breakdown``
a sign-off power table by unit and class (``POWER_BREAKDOWN_LEVEL``).

With release 3.0, ``make ci`` gained the port comparison of releases 2.1 and
3.0 with its bad case, and release 3.0's partition through the layout with
its gate, floorplan and spare checks, equivalence with release 3.0's RTL,
the abstract comparison and the mask list by cell. The function checks of
releases 1.1, 2.0 and 2.1 left ``make ci`` with release 3.0. Their sources
are locked (the lock check compares them), and every release's full
sign-off runs in ``make signoff``. There release 3.0 adds its own checks,
which are the port comparison, the abstract comparison, the mask list by
cell, the floorplan and spare checks and the power breakdown.

Drop-in
~~~~~~~

Release 3.0's partition drops into release 2.1's routed top, whose DEF is
used unchanged. Its outline, ports, pins, pin shapes, pin order and
obstructions are release 2.0's (``make r3-lef-compare``), so the block's
abstract is release 2.1's. In the block's GDS only the partition cell
changes (``make r3-mask-list``). Function at the ports is release 2.1's
cycle for cycle (``make r3-port-compare``), with the same latency. The scan
chains grow, so release 3.0 needs its own scan patterns, and the timing and
power views must be taken again (integration notes, Test).

Picture: `the partition as placed, with the window's flops, the entry gates
and the candidate gates marked <images/nrfe_camera_3.0_window.png>`__.

Open
~~~~

- The partition's clock reaches its port registers about 0.28 ns later at
  the slow corner than release 2.0's (mean insertion 1.795 ns against 1.525
  ns), against the plan's target of release 2.0's arrival. The top's
  sign-off with the new views passes. Its worst path through a partition
  pin has +0.841 ns of setup (release 2.1: +1.264 ns) and +0.215 ns of hold
  (R19).
- Releases 2.1 and 3.0 leave a pair half applied when a refused stray line
  start comes shortly before a skewed pair (design review RV21-1). Release
  3.1 fixes it.
- The partition's control-logic mutant draw stays near its bar (16 of 20,
  seed 3: 15).

Release 2.1
-----------

Release 2.1 fixes the APPLY rule (design review RV2-1 and RV2-2) in metal on
release 2.0's routed top with the top's spare cells (specification, Apply
and Fix in metal). A view now stays armed until both partitions have applied
a marked line start of the pair, which the top sees at the stitcher 108
cycles after the pair's first line start, and the next pair is marked again
otherwise. No cell is added, removed, resized or moved. The fix uses 101
spares, leaves 21 replaced gates in place with their inputs tied and their
outputs open, and changes only the nine metal and via masks Metal1 to Metal5
and Via1 to Via4. The partition is release 2.0's, unchanged. The plan of the
fix was read against the design before its layout was signed off (design
review EC-1 to EC-13).

The patch in eco/2.1 adds the ``apply_refused`` run to the testbench. It
fails on release 2.0's RTL and passes on release 2.1's.

Runs
~~~~

Run R16 signed off release 2.1's top with ``--record`` on the build of
commit ce2db85, whose final DEF equals by SHA-256 the one that ``.ci/run``
built from a clean clone of the same commit:

.. code-block:: text

   SIGNOFF PASS nrfe_top_r21: 31 passed; not applicable: rebuilt, faults, record

The release run R17, ``make signoff`` with the release bars from a clean
checkout of the release commit ef4ac04 (114 minutes on 8 cores), signed off
the six configurations of releases 1.0 to 2.1 with the recorded figures.
Release 2.1's top DEF and GDS there equal those that R16 signed off.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - top
     - run
   * - metal-only fix of release 2.1: cells added, removed, resized, moved; masks; nets rerouted
     - 0; metal and via only; <= 274
     - 0, 0, 0, 0; Metal1 to Metal5, Via1 to Via4; 271
     - R16 sign-off, mask list
   * - APPLY reads 1 until both partitions applied, refused and stray line starts
     - every case
     - 15 cases pass on 2.1, 3.0 (release 2.1's bench) and 3.1 (its own), 20,073 errors on 2.0
     - bench ``apply_refused``, ``make eco-bench-2.0``

The top's other figures of release 2.1 stand in parentheses in the targets
table of release 3.1, and in full in run record R16. The block takes 454.2
mW at the typical corner and 565.1 mW at the fast corner (R16, R17).

Build and checks
~~~~~~~~~~~~~~~~

``make r21-gds`` builds release 2.1. It runs the cone of the fix, the plan on
the spares, the patch and route on release 2.0's routed top, the finishing
stage and the GDS. With release 2.1, ``make ci`` gained release 2.1's fix in
metal on release 2.0's top with its gate, spare check, mask list and
equivalence, and the new bench cases of release 2.1 failing on release 2.0.
The function checks of release 1.0's partition and top left it to keep it
near 30 minutes, and a clean-clone run of ``.ci/run`` took 30 minutes at
ce2db85. ``make signoff`` adds release 2.1's own checks, which are
the spare check after the fix, the mask list, the new bench cases and the
LEF comparison.

Drop-in
~~~~~~~

Release 2.1 is a metal-only revision of release 2.0's top. The base masks,
outline, ports, pins, pin order and supply taps are release 2.0's, and so is
the block's abstract. The timing and power views must be taken again.

Pictures: `the routed top <images/nrfe_top_2.1_routed.png>`__ and `the
rerouted nets and the used spares <images/nrfe_top_2.1_eco.png>`__.

Open
~~~~

- Releases 2.1 and 3.0 leave a pair half applied when a refused stray line
  start comes shortly before a skewed pair (design review RV21-1). Release
  3.1 fixes it.
- A camera that never sends an accepted line start keeps its view's APPLY
  at 1. The integration notes give the host's recovery.

Release 2.0
-----------

Release 2.0 is a base-layer revision with the function of release 1.1. Both
levels are placed and routed again with spare cells, so that the next
functional fix can be made in the metal layers alone. The spare-cell plan is
in the specification's Spare cells section and was read against the design
before the layout was signed off (design review SP-1 to SP-9). The patch in
eco/2.0 adds the cases against the mutant survivors and the ``delays`` run
to the testbench.

Run R14 signed off both levels with ``--record`` on a build of commit
e44507a whose final DEFs equal by SHA-256 those that ``make ci`` built from
a clean checkout of the same commit:

.. code-block:: text

   SIGNOFF PASS nrfe_camera_r2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS nrfe_top_r2: 31 passed; not applicable: rebuilt, faults, record

The release run R15, ``make signoff`` with the release bars from a clean
checkout of the release commit e5bb3a2 (76 minutes on 8 cores), signed off
the five configurations of releases 1.0 to 2.0 with R14's figures for 2.0.
Release 2.0's figures are in run record R14. The partition takes 105.6 mW
at the typical corner and the block 454.1 mW.

``make r2-top`` builds release 2.0 from its sources, with the synthesis and
layout of the partition with spares, its views, then the top. ``make ci``
runs both levels of release 2.0 through routing with their spares, with the
floorplan and spare checks and equivalence with release 2.0's RTL. The
released 1.x layouts left ``make ci`` with release 2.0. The 1.x partition
and top flows, the ECO of release 1.1 and their gates, equivalence proofs
and early sign-off run only in ``make signoff``, where their SHA-256 are
checked. ``make signoff`` adds release 2.0's spare and floorplan checks.

Release 2.0 drops into the chip floorplan in place of release 1.1 with the
same outline, ports, pins, pin order and supply taps. The sign-off's frozen
tables check this against release 1.1's routed top and release 1.0's routed
partition.

Pictures: spare cells as placed in the `partition
<images/nrfe_camera_2.0_spares.png>`__ and the `top
<images/nrfe_top_2.0_spares.png>`__, and `the routed top
<images/nrfe_top_2.0_routed.png>`__.

Open at release:

- APPLY returns to 0 64 cycles after the pair's first line start whether or
  not both partitions applied, so a refused line start leaves the view split
  (design review RV2-1 and RV2-2). Release 2.1 fixes it.
- The top's mutant draw with seed 2 kills 25 of 30, one short of the bar of
  26. Its five survivors change no output (testbench notes).

Release 1.1
-----------

Release 1.1 fixes one functional fault of release 1.0 (design review RV1-1).
An APPLY write that crossed to the pixel side between the two line starts of
a view's camera pair applied to one camera only. The pair window now opens
only at the first line start of a pair, so such a write waits for the next
pair, and both cameras and the overlap change on the same output line. The
fix is a functional ECO on the routed top of release 1.0, built by ``make
eco-final``. It adds 92 cells, removes 16, moves or resizes none and routes
188 nets again, with the ports, pins, outline and every cell of release 1.0
kept, as the sign-off's frozen table checks. Release 1.0 has no spare cells,
so the ECO changes the base layers. The partition and its views are
unchanged. The patch in eco/ adds the ``apply_pair`` run to the testbench,
whose 22 cases pass on release 1.1 and give 41 errors on release 1.0.

Run R12, one ``make signoff`` with ``--record`` from a clean checkout of
commit e36405f (52 minutes), signed off the partition, the top of release
1.0 and the top of release 1.1. The release run R13, ``make signoff`` with
the release bars from a clean checkout of the release commit 8458bf7 (43
minutes), gave the same figures:

.. code-block:: text

   SIGNOFF PASS nrfe_camera: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nrfe_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS nrfe_top_eco: 32 passed; not applicable: rebuilt, faults

The new bench cases of release 1.1 failing on release 1.0 stay in ``make
ci``. Open at release: the bench had no case with a view's line starts more
than 64 cycles apart, outside the pair skew that the cameras must keep.

Picture: `the routed top <images/nrfe_top_1.1_routed.png>`__.

Release 1.0
-----------

Release 1.0 is the first hardening of both levels, signed off at commit
7eebaad. Run R10, one ``make signoff`` with ``--record`` from a clean
checkout of that commit (39 minutes), rebuilt both levels to GDS and gave
SIGNOFF PASS at the partition and the top. The release run R11, ``make
signoff`` with the release bars from a clean checkout of the release commit
d22b393 (33 minutes), gave the same figures:

.. code-block:: text

   SIGNOFF PASS nrfe_camera: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nrfe_top: 31 passed; not applicable: frozen, rebuilt, faults

Setup slack is +0.263 ns in the partition and +0.617 ns at the top, and hold
slack +0.053 and +0.069 ns. The partition takes 105.9 mW and the block 454.4
mW at the typical corner. ``make top-final`` builds release 1.0. Open at
release: the partition's control-mutant draw was exactly at its bar (14 of
20), its survivors unobservable at the ports.

Picture: `the routed top <images/nrfe_top_routed.png>`__.
