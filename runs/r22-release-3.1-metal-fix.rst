R22 Release 3.1: the marking restart in metal
=============================================

Release 3.1 fixes design review RV21-1 with a metal-only ECO of release 2.1's
routed top, which release 3.0 keeps, around release 3.0's partition. This
record covers the rule, the tests, the ECO and run R22: ``signoff run`` with
``--record`` of ``signoff/nrfe_top_r31.toml`` on the build of commit 3a18bc9
in the working tree (about 14 minutes at 8 cores), followed by every project
check of release 3.1 (``make TOP_RELEASE=3.1 SIGNOFF_RUN=R22`` with
``power-fast``, the scan, reset and flat timing checks, ``power-checks``,
``worst-paths`` and ``signoff-tables``), ``make r31-spare-check``,
``r31-mask-list`` and its bad case, ``eco-bench-3.0``,
``tb-resampler-starts``, ``tb-tail-start-bad``, ``r31-lef-compare``,
``r31-equiv``, ``r31-paths`` and ``r3-port-compare`` (release 3.0 against
2.1 with the window run and a second seed: 15 of 15 runs, 30 simulations,
equal), and two more mutant draws (``--seed 2`` and
``3`` of design, bench and mutants). The partition is release 3.0's, signed
off in R19 on the same GDS.

.. code-block:: text

   SIGNOFF PASS nrfe_top_r31: 31 passed; not applicable: rebuilt, faults, record
   PASS  frozen       6 of 6 items passed        (ports, pins, pin_order, outline, placement, base_layers against release 2.1's routed top)
   PASS  goals        9 of 9 items passed        (cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 19 of at most 21, power 368.26 of at most 386.0 mW)
   PASS  mutants      2 of 2 items passed        (28 of 30, 18 of 20 in control logic)
   PASS  9 layers differ, none below Metal1      (r31-mask-list: Metal1 to Metal5, Via1 to Via4)
   PASS  1 cell differs, all inside the partition nrfe_top   (r31-mask-list by cell: the top cell alone; nrfe_camera unchanged)
   r31-lef-compare: the top's LEF equals release 3.0's
   runs failing on release 3.0: run/test=apply_refused, run/test=registers,then=apply_marking of 12   (eco-bench-3.0)
   test=registers,then=apply_marking on release 3.0: 7129 errors
   test=apply_refused on release 3.0: 4396 errors
   tb-resampler-starts: 12 of 12 runs pass, the assertion never fires; tb-tail-start-bad: it fires once
   scan: 4 rounds of a 2831-cycle load, a capture and an unload; 9 of 9 chains pass
   xcheck: PASS, 6 control outputs known on every cycle after reset
   flat: PASS, no negative slack off the ports in 6 sessions
   build/nrfe_top_r31/final/nrfe_top.def: PASS   (spare check after the fix: 105 used, every register within 460 um of each type)
   Verdict: EQUIVALENT (r31-equiv, final netlist against release 3.1's RTL)

The rule and its tests
----------------------

Every marked line start restarts the window's marking, so the view's line
starts in the 64 cycles after the latest marked one carry ``cam_apply``, and
the verdict falls 108 cycles after it. Once open, the window therefore marks
every line start of the view (one past the marking but before the verdict
is the first of a pair and opens it again) and closes at the first stretch
of 108 cycles without one. A reader with no part in the rule worked it
through before the RTL (design review MR-1 to MR-9; a throwaway model of the
window on 3,000 random traces found no half-marked pair under the new rule,
665 traces with one under release 2.1's) and found no better rule for a fix
in metal. The RTL change is three lines in the top's configuration logic: a
restart term, the count's load condition and the verdict's guard.

The model and the bench were written from the specification by a reader who
did not write the RTL (eco/3.1/model-marking-restart.patch,
eco/3.1/tb-marking-cases.patch). Run ``apply_marking``, chained after
``registers`` because the sign-off takes twelve runs, holds 13 cases on both
views: refused strays before pairs on each camera of each view with gap and
skew summing past 64 cycles and within it, strays in the cycle of the
partner's start, a pair re-opening the window in the stray window's verdict
cycle, accepted strays, a stray after the pair (verdict at F + 279), cameras
sending starts every 60 and 100 cycles, and APPLY writes at T0 + 100, 108 and
109; each checked at the view outputs against the model and by timed APPLY
reads at T0 + 108 (1) and T0 + 109 (0). ``make eco-bench-3.0`` passes only
when ``apply_marking`` and ``apply_refused`` fail on release 3.0's RTL and
every other run passes; they fail with 7,129 and 4,396 errors. Earlier cases
whose outcome changes by design are listed in the testbench notes:
``apply_refused`` case 5 (the late start is now marked, its line whole), case
7 (it re-opens the window), cases 4 and 8 at D = 64 (only APPLY's return
moves) and case 12 (every W now crosses inside the window), and
``apply_pair``'s APPLY read, which now waits for the pair's second start.
Release 3.0's bench run on release 3.1's RTL fails ``apply_pair`` and
``apply_refused`` for those reasons (first sign-off attempt, before the
bench patch); every run passes with release 3.1's bench.

RV3-3: the sign-off's design check fails a bench that reaches inside the
design, so the assertion that no line start reaches a resampler while its
line or tail is active stands in tb/resampler_starts.sv, which the simulator
binds into the bench: ``make tb-resampler-starts`` runs the twelve runs with
it (none fires) and ``make tb-tail-start-bad`` forces a start into camera
0's tail and sees it fire once. The sign-off's own Verilator runs do not
hold it.

Mutants of the top at release 3.1: 28 of 30 and 18 of 20 in control logic
(R22), 26 and 18 with seed 2 and 27 and 18 with seed 3 (release 3.0's top:
28, 18; 26, 18; 27, 18). No drawn mutant touched the restart term; release
3.0's RTL, which differs from 3.1's only there, fails the new cases with
7,129 errors. No survivor lies in the top's configuration logic. Several are
of the kinds that the testbench notes' survivor tables list from earlier
releases (``correction`` ``valid_2``, ``camera_config`` ``request_valid``,
``camera_pipe`` ``middle_line_start`` without reset, the stitcher's product
sum); the others (resampler compares, synchronizer stages without reset, a
line counter's top bit) were not traced here. Coverage 99.3% of lines and
99.2% of branches.

The cone and the plan
---------------------

``make r31-cone`` compares the syntheses of releases 3.0 and 3.1 against
release 3.0's partition view on 131,072 random patterns: the 14 count bits
change, and nothing else (no new register). Release 2.1's fix already drives
each of them from a spare gate that selects between the release 2.0 next
state and the load of 1; the new cone step keeps that gate and moves one
input, where enumeration over the joint sources proves the gate's function
with the new signal equal to the new next state (design review MR-6). All 14
ends take it: 7 MUX2 selects, 4 AND2, 2 NOR2 and 1 OR2 inputs, moved from
release 2.1's !open | opening and !opening nets to !restart (a NOR2 of the
view's two ``cam_apply`` nets) and !open | restart (a NAND2 of that and the
open flag). 4 cells, 6 reused nets, no pattern match refuted or unproven.

``make r31-plan``, with the spares of release 2.1's fix left out (an input
off its cluster's tie nets or an output in use):

.. code-block:: text

   spares used: 4 in 2 clusters
     cluster 7: nand2_1 2, nor2_1 1
     cluster 9: nor2_1 1
   ties cut: 8
   ends reconnected: 14 (the moved inputs)
   retired cells: 0;  new flops: none;  buffers on far loads: 0
   wires to reused nets: 30 to 180 um

The new nets are named ``eco31_*``: release 2.1's ``eco_net_0`` exists, and a
first cone without its own prefix named a new net so (the plan now fails on
a new net name that the layout already has). The patch moved the inputs,
listed 20 nets to route (4 new, 6 reused nets with a new load, 4 nets that
lost the moved inputs, 3 tie nets, 3 for pin access), and wrote a chain
report equal to release 2.1's. The bound of 21 was derived from the plan by
category before the patch (specification, Fix in metal) and written in the
sign-off configuration. The route held every other net; ``net_diff`` found
19 nets with different wiring (one listed net kept its wires), 0 router
violations, 0 antenna violations. The ECO rebuilt from the final sources
(after the bench patch) equals by SHA-256 the first build (DEF 72aa3f61...,
GDS 81293082...).

Spares after the fix (``make r31-spare-check``): 105 of the top's 559
spares used (release 2.1: 101), 21 retired cells of release 2.1 on spare
ties, every register within 460 um by wire of an unused spare of every type
(worst 440.0 um). The group demand of the APPLY windows and the camera pipes'
apply registers (32 registers), reported again as the rule says: one full
cluster remains within 460 um of every register of the group, holding 4
flops, 3 NOR2, 2 each of A21OI, NAND2, OR2, AND2 and XOR2, 5 inverters and 5
buffers or delay cells, against the demand of a fix the size of release
1.1's (14 flops, 26 NOR2 and so on); a fix that large near the windows would
take spares from several clusters beyond one wire distance or a base-layer
change.

Release 2.1's final database was read back from DEF and keeps no global
routes, so the patch stage's judgement at global route first failed
(EST-0005 after an incremental route that had nothing to add to); it now
routes every net globally there (``ECO_GROUTE=full``, unset for release 2.1,
whose chain was rebuilt with the switch in the script and gave its recorded
DEF SHA-256).

Timing
------

Worst paths into the 14 count registers, ``func`` (``make r31-patch`` at
global route, ``make r31-paths`` on the finished top; release 2.1 from its
``r21-paths`` reports):

.. list-table::
   :header-rows: 1

   * - check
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

The new select sits behind release 2.1's ``cam_apply`` AND2s (three gate
levels more than 2.1's A21OI behind !opening), and ``eco31_net_5`` routes
330 um to three clusters; the global route read up to 0.19 ns optimistic
here. The worst path through any changed net, every mode and corner: +1.012
ns setup (slow) and +0.205 ns hold (fast, through the open flag of view 0).
The shift and capture modes show the same hold figures and setup above 34
ns. The global-route report covers ``func`` at the slow and fast corners;
the test modes and the typical corner were read on the finished top only.

Sign-off slack of the whole top, equal to release 3.0's (R21): setup +0.801
ns (func, slow), hold +0.072 ns (func and test modes, fast); typical +1.883 /
+0.134 ns; shift and capture setup +26.455 ns at slow. Flat timing across
the levels (paths off the ports): setup +0.231 ns, hold +0.050 ns (release
3.0: +0.231 / +0.050). Early port registers within 0.034 ns (slow) and
0.012 ns (fast) of their mean.

Power, IR and current
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (R19, R21)
     - release 3.1 (R22)
   * - block power, typical corner, sign-off workload
     - 368.26 mW
     - 368.26 mW
   * - block power, fast corner
     - 459.8 mW
     - 459.8 mW
   * - IR drop at 1.25 x peak, both levels summed, VDD / VSS
     - 0.851% / 0.927%
     - 0.851% / 0.927%
   * - supply current density, top, worst of both corners
     - 65.7% of the allowance (VDD Metal1, fast)
     - 65.7% of the allowance (VDD Metal1, fast)
   * - clock trunk, TopMetal2 spacing
     - pass
     - pass (trunk at twice the minimum width or more; closest wide TopMetal2 pair 5.0 um)

Four more gates and 19 rerouted nets do not move these figures at the
printed precision.

What failed
-----------

- The first cone named its new nets ``eco_net_0`` and so on, names that
  release 2.1's fix already uses in the layout; the patch would have joined
  them. Found before the patch ran; fixed by the prefix and the check.
- The patch stage stopped at its global-route estimate (EST-0005), since the
  start database has no global routes; fixed by the switch above.
- The first sign-off attempt of 3.1 (before the bench patch) failed the
  bench, coverage, mutants and gate simulation because release 3.0's bench
  and model, which follow release 2.1's rule, ran on 3.1's RTL; every other
  check passed.
- In the working tree, ``make power-fast`` for release 3.1 re-ran the
  partition's typical power run into its full sign-off folder, because the
  partition's DEF had been touched after its sign-off; it was stopped, and
  the folder was taken again from the release run R20's build of the same
  content. A clean run is unaffected.

The equivalence job names release 2.0's synthesis stages as hints, which the
checker leaves out (the partition box is undefined there), as for release
2.1; the verdict rests on the direct proof of the final netlist against
release 3.1's RTL (design review MS-8). The release run of release 3.1 is
R23. Not run: glitch power.
