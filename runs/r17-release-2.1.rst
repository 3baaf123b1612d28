R17 Release 2.1: release run
============================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=R17`` from a clean
checkout of the release commit ef4ac04, with build/ empty, ended with exit
status 0 after 114 minutes on 8 cores (beside a CI run and a hand-off build
for part of it). It built every release's levels to GDS, signed off each
configuration with the release bars, checked the released builds' SHA-256,
proved the netlists of releases 2.0 and 2.1 equal to their RTL, and ran every
project check of each release and each check's bad input.

.. code-block:: text

   SIGNOFF PASS nrfe_camera: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nrfe_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS nrfe_top_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS nrfe_camera_r2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nrfe_top_r2: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS nrfe_top_r21: 32 passed; not applicable: rebuilt, faults
   release-hashes: every released DEF and GDS as recorded
   PASS  9 layers differ, none below Metal1                     (mask list, release 2.1 against 2.0)
   r21-lef-compare: the top's LEF equals release 2.0's
   runs failing on release 2.0: run/test=apply_refused of 12; 20073 errors   (eco-bench-2.0)
   build/nrfe_top_r21/final/nrfe_top.def: PASS                  (spare check after the fix)
   flat: PASS, no negative slack off the ports in 6 sessions    (each release)
   ok    every rail within its share and 2.0 % in all at 1.25 times peak power   (each release)

Release 2.1's top DEF and GDS of this clean build have the SHA-256 of the
working build that R16 signed off (172589ac... and a5db70d8...), and those of
releases 1.0, 1.1 and 2.0 are as recorded. The equivalence proofs of releases
2.0 (both levels) and 2.1 (top) passed (exit status 0). The record check of
every configuration passed against runs/signoff.csv, nrfe_top_r21's against
R16's figures.

Release 2.1's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - release 2.0
     - release 2.1
   * - flat timing across the levels, worst off the ports
     - setup +0.245 ns, hold +0.047 ns
     - setup +0.245 ns, hold +0.047 ns
   * - IR drop of both levels at 1.25 x peak power
     - 0.893% VDD, 1.059% VSS
     - 0.891% VDD, 1.059% VSS
   * - worst supply current density of the top, fast corner
     - 73.7% of the allowance (VSS Metal1)
     - 73.8% of the allowance (VSS Metal1)
   * - peak power of the block, typical / fast corner
     - 454.1 / 565.0 mW
     - 454.2 / 565.1 mW
   * - early port registers about their mean, slow / fast
     - 0.034 / 0.012 ns
     - 0.034 / 0.012 ns
   * - scan shift through every chain
     - 9 chains
     - 9 chains, 6 used spare flops on chains 0 and 4
   * - TopMetal2 spacing, clock trunk width
     - pass
     - pass

The fix's wired spares add switching current where release 2.0's unused
spares drew none: the top's worst current density moves from 73.7% to 73.8%
of the allowance, on the same VSS Metal1 rail, and the drop at 1.25 times
peak power stays within 0.002 points. The sign-off tables
(doc/signoff_tables.rst) and the worst-path excerpts (runs/worst-paths.rst)
are those of this run for release 2.1.

Nothing failed in this run. Not run: gate-level simulation beyond the
sign-off's own, and no check of glitch power (zero-delay simulation).
