R16 Release 2.1: the APPLY verdict in metal
===========================================

Release 2.1 fixes design review RV2-1 and RV2-2 with a metal-only ECO of
release 2.0's routed top, using the top's spare cells. This record covers the
rule, the tests, the ECO's plan and its rounds, and run R16: ``signoff run``
with ``--record`` of ``signoff/nrfe_top_r21.toml`` on the build of commit
ce2db85 in the working tree, followed by every project check of release 2.1
(``make TOP_RELEASE=2.1 SIGNOFF_RUN=R16`` with ``power-fast``, the scan,
reset and flat timing checks, ``power-checks``, ``worst-paths``,
``signoff-tables``, the spare check of the fixed top, ``mask-list``,
``eco-bench-2.0``, ``r21-lef-compare``, ``release-hashes`` and
``release-compare``). The partition is release 2.0's, with its sign-off of
run R14 on the same GDS. The sign-off took about 13 minutes at 8 cores,
beside a CI run.

.. code-block:: text

   SIGNOFF PASS nrfe_top_r21: 31 passed; not applicable: rebuilt, faults, record
   PASS  frozen       6 of 6 items passed        (ports, pins, pin_order, outline, placement, base_layers)
   PASS  goals        8 of 8 items passed        (cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 271 of at most 274)
   PASS  mutants      2 of 2 items passed        (28 of 30, 17 of 20 in control logic)
   PASS  9 layers differ, none below Metal1      (mask list)
   r21-lef-compare: the top's LEF equals release 2.0's
   design check: pass; runs failing on release 2.0: run/test=apply_refused of 12; 20073 errors   (eco-bench-2.0)
   scan: 4 rounds of a 2820-cycle load, a capture and an unload; 9 of 9 chains pass   (6 used spare flops on chains 0 and 4)
   xcheck: PASS, 6 control outputs known on every cycle after reset
   build/nrfe_top_r21/final/nrfe_top.def: PASS   (spare check: 101 used, 21 retired, every register within 460 um of each type)

The rule and its tests
----------------------

A marked line start that a partition refuses gives no output line start, so
the top can see at the stitcher's input registers, a fixed 1 + 41 + 1 cycles
after the marked starts, which partitions applied. The window now stays open
to a verdict at T0 + 108 and disarms the view only when both partitions
applied and no APPLY write crossed while it was open. Two points were added
after the first form of the rule was read (design review EC-2 and EC-4): a
pair that starts while the window waits opens it again, and a write while it
is open keeps the view armed past the verdict. The model and the
``apply_refused`` run were written from the rule by a reader of the
specification, not from the RTL. The run fails on release 2.0's RTL with
20,073 errors (seed 1) and passes on release 2.1's. On an intermediate RTL
that cleared the applied records at a write, the bench failed a write 10
cycles into a passing window (2 errors): outputs of line starts marked before
the write set the records again. The final RTL fixes that with a flag.

Release 1.1's ``apply_pair`` case with a second write inside the window
changes its outcome by design in release 2.1 (the view stays armed past that
window), so it moved from ``apply_pair`` to case 12 of ``apply_refused``.
Mutants of the top at release 2.1: 28 of 30 and 17 of 20 in the default draw
(R16); 26 of 30 and 17 of 20 with seed 2, 27 and 18 with seed 3 (``--seed``
runs of design, bench and mutants on the same sources). Every survivor is one
that the testbench notes already list as unobservable at the ports. Coverage 99.2% of lines and 99.1% of branches.

The cone
--------

``make r21-cone`` compares the syntheses of releases 2.0 and 2.1 on 131,072
random patterns: 30 register ends change or are new (the four camera pipes'
``partition_apply``, each view's ``armed``, ``open`` and seven ``count``
bits, and six new flops, ``applied_left``, ``applied_right`` and ``written``
of each view). Twelve count bits keep their old cone behind one gate (an AND2
or a MUX2 with a tied input and the re-open signal); the rest come from the
mix synthesis of release 2.1. The cone has 80 cells, 6 of them flops, and
reuses 31 nets of release 2.0, each proved equal by enumeration of its
sources. An earlier cone, matched by patterns alone, reused two nets that
differed from the wanted ones only when a full address decode fired; the
equivalence proof failed on the armed flag, and the enumeration now refutes
such matches.

The plan and its rounds
-----------------------

Each round ran ``make r21-gds`` (plan, patch, route of the touched nets with
every other net held, finish, GDS) in 1 to 4 minutes and was judged on the
finishing stage's extraction. The table gives the rounds that decided a
change; rounds that only tuned a setting are left out.

.. list-table::
   :header-rows: 1

   * - round
     - change
     - worst setup, slow
     - faults left
   * - 1
     - first rule, flops beside the stitchers, greedy placement
     - +0.795
     - Slew and capacitance on long nets that the held wiring sent round the band (net998 from 1.0 to 2.0 mm), released for pin access
   * - 2
     - no spare whose output a long net covers; buffers within D
     - +0.784
     - ``u_stitcher_b.input_left_line_start`` 0.36 pF: the net came back 630 um longer
   * - 3
     - re-open in the wait (first form), the cone grows to 101 cells
     - -0.874
     - a count-to-``partition_apply`` path zigzagging over five clusters; a fanout of 9
   * - 4
     - local search of the placement; loads beyond eight on a buffer
     - +0.784
     - 0.45 pF on a buf_1 over 1.7 mm
   * - 5
     - written flag, old cones behind one gate, flops beside the stitchers
     - -0.840
     - the verdict gate beside a stitcher, its flag sent back 1 mm through a delay cell
   * - 6
     - flops by the armed flags, stand-in spares, reach kept for the next fix
     - +0.785
     - none

The first plan put each applied flag beside the stitcher input that it
captures. Each then needed the window's open flag sent there and its own flag
sent back, about 1 mm each way, and with the final rule the verdict gate
landed beside a stitcher; the top missed setup by 0.84 ns at the slow corner
(round 5). With the flags by the armed flags, only the stitchers' input line
starts travel, over one spare buffer each within *D* of the stitcher
register.

Figures of the fix
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
   * - spares used
     - 101 in 11 clusters: 6 sdfrbpq_1, 21 nand2_1 (stand-ins included), 26 nor2_1 and a21oi_1 and o21ai_1 together, 17 and2_1 and mux2_1, 2 or2_1, 11 inv_1 and inv_4, 13 buf_4, 7 buf_1 (``build/nrfe_top_r21/eco/spares.rpt`` by cluster)
   * - ties cut
     - 217 spare inputs
   * - retired cells
     - 21, inputs on spare tie-low nets, outputs open
   * - ends reconnected
     - 22 (4 ``partition_apply``, 2 ``armed``, 2 ``open``, 14 ``count`` bits), and 7 loads of long nets moved onto spare buffers
   * - nets rerouted
     - 271 (101 new, 149 changed, 21 removed), bound 274
   * - masks changed
     - 9: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
   * - non-default spacing intrusions reported by the router
     - 16, as in release 2.0
   * - spares left
     - 458 of 559 at the top; every register within 460 um of an unused spare of every type

Worst paths through the fix
---------------------------

At global route, before the detailed route, every path into and out of the
new flops and into every changed register met its limits in ``func`` with
at least +0.185 ns of setup at the slow corner and +0.193 ns of hold at the
fast one (``reports/eco_groute_*.rpt``). On the finished top, ``make
r21-paths`` reads the worst setup and hold path into and out of each new
flop and into each changed register in every mode at both corners, with the
finishing stage's extraction (``reports/eco_paths_MODE.rpt``):

.. code-block:: text

   mode     corner  check  worst slack ns  where
   func     slow    setup   +1.230         into u_top_config.g_window[1].armed
   func     fast    setup   +4.264         into u_top_config.g_window[0].written
   func     slow    hold    +0.522         out of u_top_config.g_window[0].applied_right
   func     fast    hold    +0.179         out of u_top_config.g_window[0].applied_right (its scan hop)
   shift    slow    setup  +34.780         into u_top_config.g_window[1].armed
   shift    fast    hold    +0.179         out of u_top_config.g_window[0].applied_right
   capture  slow    setup  +34.780         into u_top_config.g_window[1].armed
   capture  fast    hold    +0.179         out of u_top_config.g_window[0].applied_right

The top's worst setup path at sign-off, +0.801 ns at the slow corner from
the configuration bridge's address register to its response register,
passes through no cell of the fix (release 2.0's worst: +0.814 ns).

Release 2.0 beside 2.1
----------------------

.. list-table::
   :header-rows: 1

   * - figure (top, sign-off)
     - release 2.0 (R14)
     - release 2.1 (R16)
   * - setup, func slow / typ / fast, ns
     - +0.814 / +1.884 / +2.319
     - +0.801 / +1.883 / +2.318
   * - hold, func slow / typ / fast, ns
     - +0.224 / +0.134 / +0.072
     - +0.223 / +0.134 / +0.072
   * - setup, shift and capture, slow / typ / fast, ns
     - +26.463 / +28.180 / +29.164
     - +26.455 / +28.175 / +29.158
   * - hold, shift, slow / typ / fast, ns
     - +0.224 / +0.134 / +0.072
     - +0.223 / +0.134 / +0.072
   * - power, typical corner, mW
     - 454.1
     - 454.2
   * - static IR drop, worst rail, typical
     - 0.63%
     - 0.625%
   * - placed cells
     - 13,049
     - 13,049
   * - synthesized cells
     - 7,899
     - 7,925

Release 2.0's figures are those of its R14 record. The current density of the top rose from 69.1% to 73.7% of
the allowance with release 2.0's spares (VSS Metal1, fast corner). The
release run R17 measured it for release 2.1, whose 101 wired spares draw
switching current where the unused ones drew none: 73.8%, on the same rail.

What failed
-----------

- Rounds 1 to 5 above, each a layout fault that a later rule removed.
- An intermediate RTL failed the bench (a write early in a passing window).
- Pattern matching alone reused two wrong nets; the equivalence proof failed
  and the enumeration now refuses such matches.
- The route stage first lost the core area (flow gate failed on 2.1).
- Not run here: see the first paragraph.
