R23 Release 3.1: release run
============================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=R23`` from a clean
checkout of the release commit 0a51194, with build/ empty, ran for 184
minutes on 8 cores (beside a hand-off build of release 3.1 in another tree
for its first minutes). It built every release's levels to GDS, signed off
each of the nine configurations with the release bars, checked the released
builds' SHA-256, proved the netlists of releases 2.0, 2.1, 3.0 and 3.1 equal
to their RTL, and ran every project check of each release and each check's
bad input. It ended with exit status 0 and no FAILED line.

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
   release-hashes: every released DEF and GDS as recorded
   Verdict: EQUIVALENT (r2-equiv, r21-equiv, r3-equiv, r31-equiv)
   port comparison: PASS, 15 of 15 runs equal with the bench passing on both
   runs failing on release 2.0: run/test=apply_refused of 12; 20073 errors                      (eco-bench-2.0)
   runs failing on release 3.0: run/test=apply_refused, run/test=registers,then=apply_marking of 12  (eco-bench-3.0)
   test=registers,then=apply_marking on release 3.0: 7129 errors; test=apply_refused: 4396 errors
   PASS  9 layers differ, none below Metal1                                    (mask-list, r31-mask-list)
   PASS  2 cells differ, all inside the partition nrfe_camera                  (r3-mask-list)
   PASS  1 cell differs, all inside the partition nrfe_top                     (r31-mask-list by cell: the top cell alone)
   r31-lef-compare: the top's LEF equals release 3.0's
   PASS  +test=... (12 of 12 runs with the resampler's line-start assertion)   (tb-resampler-starts)
   flat: PASS, no negative slack off the ports in 6 sessions                   (each release)
   scan: PASS; xcheck: PASS                                                     (each release)

Release 3.0's top, with the configuration corrected after R20 (design review
RV3-1, run R21), passes with the release bars, and release 3.1's top passes
its frozen table against release 2.1's routed top and its ECO goals
(nothing added, removed, resized or moved; 19 nets rerouted of at most 21).
Every project check of every release passed, and so did every bad input
(no FAILED line in the run's log).

Release 3.1's clean build has the SHA-256 of the working build that R22
signed off (DEF 72aa3f61..., GDS 81293082..., netlist 6916afa6...), and the
released builds of releases 1.0 to 3.0 are as recorded in
runs/release_hashes.txt. Release 3.1's figures equal R22's: 368.26 mW, setup
+0.801 ns, hold +0.072 ns, coverage 99.3% and 99.2%, mutants 28 of 30 and
18 of 20. The sign-off tables (doc/signoff_tables.rst) and the worst paths
(runs/worst-paths.rst) of release 3.1 come from this run.

Not run here: the hand-off build (``make handoff``, release 3.1 by default,
built every view in the working tree beside this run), glitch power, and
extra mutant seeds (R22 ran seeds 2 and 3).
