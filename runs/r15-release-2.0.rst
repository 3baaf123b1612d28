R15 Release 2.0
===============

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=R15`` ran in a fresh clone
of the release commit e5bb3a2 with an empty build folder, beside the locked
limits. It rebuilt every supported release to GDS (the partition and top of
release 1.0, the ECO of release 1.1, and both levels of release 2.0 with
their spares), signed off the five configurations with the release bars,
under which nothing may be open, compared the main figures with the recorded
ones (R12 for release 1.x, R14 for release 2.0), checked the released builds'
SHA-256, proved release 2.0's netlists against its RTL, and ran every project
check for each release and every check's bad input. It took 76 minutes at 8
cores and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS nrfe_camera: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nrfe_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS nrfe_top_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS nrfe_camera_r2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nrfe_top_r2: 32 passed; not applicable: rebuilt, faults
   release-hashes: every released DEF and GDS as recorded
   equivalence proof passed (exit status 0) at both levels                         (partition and top of 2.0 against 2.0's RTL)
   scan: 4 rounds of a 2817-cycle load, a capture and an unload; 9 of 9 chains pass   (1.0)
   scan: 4 rounds of a 2822-cycle load, a capture and an unload; 9 of 9 chains pass   (1.1)
   scan: 4 rounds of a 2819-cycle load, a capture and an unload; 9 of 9 chains pass   (2.0)
   scan: 4 rounds of a 2529-cycle load, a capture and an unload; 2 of 2 chains pass   (partition, 1.x and 2.0)
   xcheck: PASS, 6 control outputs known on every cycle after reset                    (each release)
   flat: PASS, no negative slack off the ports in 6 sessions                           (each release)
   ok    every rail within its share and 2.0 % in all at 1.25 times peak power          (each release)
   ok    early port registers within 0.300 ns of their mean at slow, fast              (each release)
   build/nrfe_camera_r2/final/nrfe_camera.def: PASS                                   (spare check)
   build/nrfe_top_r2/final/nrfe_top.def: PASS                                         (spare check)
   Derived distance D = 460 um (solved 469.6 um, rounded down to 10 um)

The record check passed for all five configurations: every main figure of
release 2.0 equals R14's, and those of release 1.x equal R12's, the
simulators' run times aside. The 2.0 sign-off tables and worst paths equal
R14's but for the line that names the run; doc/signoff_tables.rst and
runs/worst-paths.rst now hold R15's. Every project check failed on its bad
input, as it should, the spare check on a removed spare and on a moved
cluster at both levels, the floorplan check on a spare planted on a chain,
and ``make release-hashes-bad`` on an altered sum.

A clean-clone run of ``.ci/run`` with an empty HOME at e5bb3a2 ended with
exit 0 in 24 minutes, beside this run. ``make handoff`` in the working tree
of the same commit built every 2.0 view into build/handoff/2.0, the shift
and capture Liberty models of both levels at each corner included.
