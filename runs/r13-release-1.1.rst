R13 Release 1.1
===============

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=R13`` ran in a fresh clone
of the release commit 8458bf7 with an empty build folder, beside the locked
limits. It rebuilt both levels and the ECO to GDS, signed off the partition
and both releases of the top with the release bars, under which nothing may
be open, and compared the main figures with R12's. It took 43 minutes and
ended with exit 0.

.. code-block:: text

   SIGNOFF PASS nrfe_camera: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nrfe_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS nrfe_top_eco: 32 passed; not applicable: rebuilt, faults
   scan: 4 rounds of a 2817-cycle load, a capture and an unload; 9 of 9 chains pass   (1.0)
   scan: 4 rounds of a 2822-cycle load, a capture and an unload; 9 of 9 chains pass   (1.1)
   xcheck: PASS, 6 control outputs known on every cycle after reset                    (both)
   flat: PASS, no negative slack off the ports in 6 sessions                           (both)
   ok    every supply wire and via of nrfe_top under 38.5 % of the LEF limit           (both, typical and fast)
   ok    every rail within its share and 2.0 % in all at 1.25 times peak power          (both)
   ok    every trunk wire at twice the minimum width or more                           (both)
   ok    early port registers within 0.300 ns of their mean at slow, fast              (both)

Every project check failed on its bad input, as it should. Every figure of
the three sign-offs equals R12's but the simulators' run times, and the
sign-off tables of release 1.1 equal those in doc/signoff_tables.rst except
for the line that names the run and commit.

``make handoff`` in a second fresh clone of the same commit built every view
of the partition and of release 1.1 of the top into build/handoff/1.1 in 16
minutes; the top's GDS there is the ECO's, and its sign-off tables equal R12's.
