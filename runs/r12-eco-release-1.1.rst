R12 Release 1.1: ECO of the APPLY pair window
=============================================

Release 1.0 marked only one camera of a view when an APPLY write crossed to
the pixel side between the two line starts of the view's pair (design review
RV1-1). The fix opens the pair window only at the first line start of a pair
and is built into the routed top of release 1.0 as a functional ECO. This
record covers the failing cases on 1.0, the ECO and run R12, ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_RUN=R12`` in a fresh clone of commit e36405f
with an empty build folder (52 minutes, exit 0).

Failure on release 1.0
----------------------

The ``apply_pair`` run of the 1.1 bench, on the RTL and model of 1.0 with
only the bench patch applied (``make eco-bench-1.0``), ended with 41 errors;
the other nine runs passed. The first lines:

.. code-block:: text

   ERROR 322484.93 ns, cycle 49998: apply pair, skew 1, write crossing in the cycle of the first line start: APPLY reads 0 after the window, expected 3
   ERROR 337944.93 ns, cycle 52395: apply pair, view a (left camera first), skew 1, write crossing in the cycle of the first line start: left camera changes on neither pair, right camera on this pair, overlap on neither pair, expected the next pair
   ERROR 337944.93 ns, cycle 52395: apply pair, view b (right camera first), skew 1, write crossing in the cycle of the first line start: left camera changes on this pair, right camera on neither pair, overlap on this pair, expected the next pair
   ERROR 415224.93 ns, cycle 64376: apply pair, view a (left camera first), skew 40, write crossing 1 after the first line start: left camera changes on neither pair, right camera on this pair, overlap on neither value, expected the next pair

With the 1.0 model the model comparison stayed silent at skews of 1 and 40,
because the model had the same opening rule; only the bench's own check of
the view outputs and of APPLY caught the fault. With the fixed RTL and the
1.0 model, the model comparison failed and the output check passed, so the
output check does not lean on the model.

The ECO
-------

``make eco-final`` synthesizes the patched RTL, takes the cones of the
changed registers (the windows' ``open`` flags, the new ``recent`` counters
and the four ``partition_apply`` marks) from its netlist by register name,
and builds them into a copy of 1.0's final database. Every other cell of 1.0
is locked, and repair may touch only the patch's cells and nets. The 14 new
flops are scan flops on clock leaves of the partition-balanced group that had
room under the fanout limit of 8, and each view's seven join chain 0 or 4
ahead of the view's ``armed`` flag. Release 1.0 has no spare cells, so the
ECO changes the base layers.

.. list-table:: ECO figures (sign-off ``frozen``, run R12)
   :header-rows: 1

   * - figure
     - value
     - goal
   * - cells added
     - 92 (14 flops, 59 cone gates, 3 fanout and 16 hold buffers)
     - at most 100
   * - cells removed
     - 16 (9 gates of the old cones, 7 hold buffers on their inputs)
     - at most 16
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 188
     - at most 200

The first ECO runs inserted 162 hold buffers and resized 45 cells of 1.0.
The timing seen during the ECO, with global-route estimates on the changed
nets, put some stitcher input and scan ends below the 0.03 ns hold margin
that they met at sign-off, and the repair was free to reach them. Holding
every cell and net of 1.0 as don't-touch during repair left 16 hold buffers,
all on the new paths from the early-clocked middle stage into the window
counters and marks, and a hold margin missed by up to 0.10 ns before them.
On the ECO's endpoints the worst slack in the flow's extraction is then
+2.123 ns setup and +0.117 ns hold.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS nrfe_camera: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nrfe_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS nrfe_top_eco: 31 passed; not applicable: rebuilt, faults, record
   PASS  frozen       6 of 6 items passed   (ports, pins, pin order, outline, placement, 16 listed removals)
   PASS  equiv        6 of 6 items passed   (ECO netlist against the synthesized 1.1 RTL)
   PASS  bench        14 of 14 items passed (ten runs, apply_pair included)
   scan: 4 rounds of a 2822-cycle load, a capture and an unload; 9 of 9 chains pass   (1.1)
   xcheck: PASS, 6 control outputs known on every cycle after reset                    (1.1)
   flat: PASS, no negative slack off the ports in 6 sessions                           (1.1)

The equivalence tool proved the ECO netlist equal to the 1.1 RTL on its own
(``make equiv-eco``, EQUIVALENT, exit 0). Coverage of release 1.1 is 99.24%
of lines and 99.15% of branches; the mutant draw caught 28 of 30 and 16 of 20
in control logic, as in 1.0. Every project check passed for both releases,
and every check failed on its bad input.

.. list-table:: Worst slack of the top in ns, sign-off, before (1.0) and after (1.1)
   :header-rows: 1

   * - mode
     - corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - func
     - slow_1p08V_125C
     - +0.617
     - +0.619
     - +0.243
     - +0.243
   * - func
     - typ_1p20V_25C
     - +1.889
     - +1.889
     - +0.136
     - +0.136
   * - func
     - fast_1p32V_m40C
     - +2.322
     - +2.322
     - +0.069
     - +0.069
   * - shift
     - slow_1p08V_125C
     - +26.624
     - +26.624
     - +0.243
     - +0.243
   * - shift
     - typ_1p20V_25C
     - +28.312
     - +28.312
     - +0.136
     - +0.136
   * - shift
     - fast_1p32V_m40C
     - +29.237
     - +29.237
     - +0.069
     - +0.069
   * - capture
     - slow_1p08V_125C
     - +26.624
     - +26.624
     - +0.243
     - +0.243
   * - capture
     - typ_1p20V_25C
     - +28.312
     - +28.312
     - +0.136
     - +0.136
   * - capture
     - fast_1p32V_m40C
     - +29.237
     - +29.237
     - +0.069
     - +0.069

.. list-table:: Power, drop and current density of the top, before and after
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - power, typical corner / fast corner
     - 454.4 / 565.4 mW
     - 454.5 / 565.5 mW
   * - static drop VDD / VSS, typical corner (sign-off)
     - 0.533% / 0.759%
     - 0.533% / 0.759%
   * - drop of both levels at 1.25 x peak, VDD / VSS
     - 0.922% / 1.218%
     - 0.922% / 1.219%
   * - worst current density, fast corner (VSS Metal1 rail)
     - 69.0% of the allowance
     - 69.1% of the allowance
   * - cells as placed, top's own
     - 12,811
     - 12,887

The slack table is made by ``make release-compare`` (scripts/release_compare.py)
from the two sign-off reports; the other figures come from the IR and
current-density tables of each release. The sign-off tables in
doc/signoff_tables.rst and runs/worst-paths.rst are this run's for release
1.1; they name commit e36405f "with uncommitted changes" because the record
option had already rewritten runs/signoff.csv when they were made.

Not checked here: the ECO's new cells are placed by the legalizer next to
the mean of their connections, and no timing-driven placement was tried;
line starts of one view more than 64 cycles apart, which break the cameras'
pair skew, are not among the bench's cases.
