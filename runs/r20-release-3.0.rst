R20 Release 3.0: release run
============================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=R20`` from a clean
checkout of the release commit b30890b, with build/ empty, ran for 131
minutes on 8 cores (beside a CI run for its first 23 minutes). It built every
release's levels to GDS, signed off each configuration with the release
bars, checked the released builds' SHA-256, proved the netlists of releases
2.0, 2.1 and 3.0 equal to their RTL, and ran every project check of each
release and each check's bad input. It ended with exit status 1, for one
reason: release 3.0's top fails its frozen check and the four ECO goals that
this check measures, which the release bars do not excuse.

.. code-block:: text

   SIGNOFF PASS nrfe_camera: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nrfe_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS nrfe_top_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS nrfe_camera_r2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nrfe_top_r2: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS nrfe_top_r21: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS nrfe_camera_r3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL nrfe_top_r3 (not signed off): 30 passed; failed: frozen, goals; not applicable: rebuilt, faults
   ERROR frozen       0 of 1 items passed, 2 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   release-hashes: every released DEF and GDS as recorded
   port comparison: PASS, 12 of 12 runs equal with the bench passing on both
   PASS  outline, pins, pin order and obstructions equal; 1365 notes          (r3-lef-compare)
   PASS  2 cells differ, all inside the partition nrfe_camera                  (r3-mask-list)
   flat: PASS, no negative slack off the ports in 6 sessions                   (each release)

The top of release 3.0 is release 2.1's routed DEF, used unchanged by
design, so its frozen start and its final layout are one file, and the
command stops there (signoff/pending, rows with 'tool:'). Its goals
cells_added, cells_removed, cells_resized, cells_moved and nets_rerouted have
no figure for the same reason; its power goal passed. ``make
release-hashes`` found that DEF's SHA-256 as recorded for release 2.1, and
``make r3-mask-list`` found the block's GDS changed only inside the
partition cell; they stand in for the frozen check. Every other check of
every configuration passed, and so did every project check of every release
and its bad input (no FAILED line in the run's log).

Correction, from design review RV3-1: the frozen check refused a comparison
of the final DEF with itself because such a comparison cannot fail; the
command worked as documented, and the three 'tool:' rows were a fault of
this configuration, not of the command. Release 3.0's top makes no change,
so its configuration now has no [frozen] table and no ECO figure goals (its
power goal stays), and signoff/pending is gone; run R21 records
nrfe_top_r3 with SIGNOFF PASS.

Release 3.0's partition DEF and GDS and the block's GDS of this clean build
have the SHA-256 of the working build that R19 signed off (d14b2c13...,
00af5f86..., a6df2a13...), and those of releases 1.0 to 2.1 are as
recorded. The equivalence proofs of releases 2.0 (both levels), 2.1 (top)
and 3.0 (partition) passed (exit status 0). The record check of every
configuration passed against runs/signoff.csv, nrfe_camera_r3's and
nrfe_top_r3's against R19's figures.

Release 3.0 against release 2.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - peak power of a partition, typical / fast corner
     - 105.6 / 131.5 mW
     - 84.1 / 105.2 mW
   * - peak power of the block, typical / fast corner
     - 454.2 / 565.1 mW
     - 368.3 / 459.8 mW
   * - IR drop of both levels at 1.25 x peak power
     - 0.891% VDD, 1.059% VSS
     - 0.851% VDD, 0.927% VSS
   * - worst supply current density of the top, fast corner
     - 73.8% of the allowance (VSS Metal1)
     - 65.7% of the allowance (VDD Metal1)
   * - flat timing across the levels, worst off the ports
     - setup +0.245 ns, hold +0.047 ns
     - setup +0.231 ns, hold +0.050 ns
   * - partition setup / hold at sign-off
     - +0.246 / +0.048 ns (2.0)
     - +0.232 / +0.050 ns

The sign-off tables (doc/signoff_tables.rst) and the worst paths
(runs/worst-paths.rst) now come from this run on release 3.0.

Not run or not met: the frozen check of release 3.0's top (tool), and the
bench notes' survivor table of release 3.0, which was made on the RTL before
the candidates became one packed register; the final draws' survivors in the
new structure are the two that R19 names (``window_enable`` stuck at 1 in an
entry's write enable, seed 3 of the partition; ``line_active`` stuck at 1 in
the window enable, seed 2 of the top), both in that table.
