R19 Release 3.0: the partition respun for power, signed off under release 2.1's top
=================================================================================

Release 3.0's partition (the window written in place, its write bus gated by
entry group, the tap selects' candidates clocked by group; specification,
Power recovery in release 3.0) was synthesized and laid out by release
2.0's stage scripts with two settings of its own, release 2.0's width and
release 2.0's pins. ``signoff run --record`` then signed off the partition
and release 2.1's routed top around it, on the build of commit 6ad0008
(partition final DEF d14b2c13..., GDS 00af5f86...; the top's GDS
a6df2a13...), and the project's checks ran on release 3.0 with
``TOP_RELEASE=3.0``.

.. code-block:: text

   SIGNOFF PASS nrfe_camera_r3: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN nrfe_top_r3 (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, faults, record
   port comparison: PASS, 12 of 12 runs equal with the bench passing on both
   LEF compare: PASS  outline, pins, pin order and obstructions equal; 1365 notes
   mask list by cell: PASS  2 cells differ, all inside the partition nrfe_camera
   r3-equiv: Verdict: EQUIVALENT (exit 0)

The top is open only on the frozen check and the four ECO goals that it
measures, which stop with "frozen.start is the final layout itself": the
top's DEF is release 2.1's, used unchanged by design. The rows in
signoff/pending say so with the reason 'tool:', and ``make release-hashes``
(the DEF's SHA-256) and ``make r3-mask-list`` stand in. The block's power
goal (386.0 mW) and every other check passed.

Correction, from design review RV3-1: the frozen check refused a comparison
of the final DEF with itself because such a comparison cannot fail; the
command worked as documented, and the three 'tool:' rows were a fault of
this configuration, not of the command. Release 3.0's top makes no change,
so its configuration now has no [frozen] table and no ECO figure goals (its
power goal stays), and signoff/pending is gone; run R21 records
nrfe_top_r3 with SIGNOFF PASS.

Power
-----

Placement estimate (``make power-estimate`` on each level's clock-tree
database, layout tool, placement parasitics, the sustained run's window
simulated with one partition as that netlist): 93.6 mW for release 2.0,
75.4 mW for release 3.0, 18.2 mW less. The layout tool counts a scan flop's
clock-pin energy about once where the sign-off's engine counts it about
twice, so the estimate sits 12 mW under the sign-off on release 2.0 and only
its differences were read. The layout was routed on that figure and on
setup +0.186 ns and hold +0.100 ns after the clock tree. The sign-off below
gave 84.1 mW, 8.7 mW over the estimate: fewer flops are clocked in every
cycle, so the gap between the two engines shrinks with them.

Sign-off at the typical corner (``make power-breakdown`` on each run's
table, R18 for release 2.0):

.. list-table::
   :header-rows: 1

   * - unit or class (mW)
     - release 2.0
     - release 3.0
     - change
   * - resampler window flops, with their gates and tree
     - 22.58
     - 3.80
     - -18.78
   * - resampler tap selects
     - 10.98
     - 8.36
     - -2.62
   * - resampler weighted sum, map and rest
     - 12.37
     - 12.36
     - -0.01
   * - correction, gain update, line delay, input, configuration, ports
     - 59.68
     - 59.61
     - -0.07
   * - clock tree
     - 12.79
     - 9.07
     - -3.72
   * - clock pins of flops
     - 23.06
     - 13.86
     - -9.20
   * - flop data
     - 25.39
     - 16.32
     - -9.07
   * - SRAM
     - 31.06
     - 31.06
     - 0.00
   * - combinational
     - 13.32
     - 13.83
     - +0.51
   * - partition
     - 105.61
     - 84.13
     - -21.48 (goal 88.5)
   * - block (four partitions and the top)
     - 454.2 (2.1)
     - 368.3
     - -85.9 (goal 386.0)
   * - block at the fast corner
     - 565.1 (2.1)
     - 459.8
     - -105.3

The window's flops fall from 18.52 to 2.56 mW and the tree below them from
4.00 to 0.47 mW; the write bus and its gating add 0.47 mW of logic. The
combinational class grows by 0.5 mW with the entry decode, the bus gating
and the entry arithmetic. Glitch power is not counted (zero-delay
simulation), so the group enables' registers (design review PW-7) show no
figure here.

Timing of the new structure
---------------------------

``make r3-paths``, func, final database with the finishing stage's
extraction:

.. code-block:: text

   group                    corner check   pins   slack ns
   tap entries              slow  setup     24      1.309   offset_whole[1] -> tap_entry[1][5]
   tap-select candidates    slow  setup    432      0.548   tap_entry[0][1] -> tap[0].u_select.candidate[19]
   window entries           slow  setup   1692      2.196   group_enable[0] -> window[239]
   entry gate enables       slow  setup     47      1.231   u_line_delay.out_first -> entry[20] GATE
   candidate gate enables   slow  setup     12      3.493
   tap entries              fast  hold      24      0.242
   window entries           fast  hold    1692      0.193
   candidate gate enables   fast  hold      12      0.493

The position stage that forms the entries has +1.309 ns at the slow corner
(release 2.0's, which formed positions only: +1.894 ns), so the entry
arithmetic beside the clamp costs 0.59 ns. The partition's worst paths stay
at the SRAM read data (+0.232 ns setup), and its worst hold is +0.050 ns.

Drop-in under release 2.1's top
-------------------------------

The partition's mean clock insertion at the slow corner rose from 1.525 to
1.795 ns: the 47 entry gates sit together by the pointer's decode and the
tree below each spreads over the window, and the tree builder balanced the
rest to them. Its port registers therefore launch and capture about 0.28 ns
later at the slow corner and up to 0.07 ns at the fast corner (output
clock-to-pin 2.14 to 4.05 ns against 1.86 to 3.76 ns in the slow views).
The plan's target, release 2.0's arrival within the flat timing's hold
margin (design review PW-4), is missed at the slow corner. The top's
sign-off with release 3.0's views passes at every mode and corner; its
worst path through a partition pin has +0.841 ns of setup at the slow
corner (release 2.1: +1.264 ns) and +0.215 ns of hold at the fast corner
(+0.184 ns). Flat timing with release 2.1's top passes in all six
sessions (setup +0.231 ns, hold +0.050 ns off the ports).

IR drop and current density
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 / 2.1
     - release 3.0
   * - partition static drop, VDD / VSS
     - 0.191% / 0.222%
     - 0.191% / 0.181%
   * - top static drop, VDD / VSS
     - 0.521% / 0.625%
     - 0.490% / 0.560%
   * - both levels at 1.25 x peak, VDD / VSS
     - 0.891% / 1.059%
     - 0.851% / 0.927%
   * - worst current density, partition, fast corner
     - 53.6% of the allowance (VSS Metal1)
     - 42.0% (VDD Metal1)
   * - worst current density, top, fast corner
     - 73.8% (VSS Metal1)
     - 65.7% (VDD Metal1)

Other checks on release 3.0: scan shift through every chain (partition 2
chains of 2,475; top 9 chains, 2,763 to 2,767 and 87), four-state reset,
floorplan check (62.5% at the floorplan), spare check (worst wire distance
450.0 um against 460 um), the gate on the partition's last database, clock
trunk and TopMetal2 spacing, all passed. Mutants: partition 30 of 30 and 16
of 20 (seed 2: 28, 19; seed 3: 27, 15), top 28 of 30 and 18 of 20 (seed 2:
26, 18; seed 3: 27, 18). Coverage 98.9% lines and 98.7% branches on the
partition, 99.3% and 99.2% on the top.

What failed on the way
----------------------

- The first layout derived its pins again, and the LEF comparison failed on
  308 pin shapes. The floorplan now places release 2.0's pins from its
  routed DEF (flow/nrfe_camera/pins_2.0.tcl), behind a switch that earlier
  releases leave unset.
- The first full sign-off failed its comparison of netlist and RTL: the
  candidates, written from three clocks into one unpacked array, were read
  as a memory. The candidates became a packed register, and that check
  passes (7 of 7).
- Global routing left 192 overflow tracks after its incremental passes
  (release 2.0: 136) in the logic column; the detailed route cleared them
  with no violation, as in release 2.0.
- A make target with a recursive make in its recipe ran for real under
  ``make -n`` and was stopped; nothing it started reached a result.

Not run: the frozen check of the top (tool row), glitch power, and a
simulation of the netlist for the group enables' glitch claim.
