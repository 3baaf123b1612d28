R11 Release 1.0
===============

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of the release
commit d22b393 with an empty build folder, beside the locked limits. Both
sign-offs applied the release bars, under which nothing may be open, and the
record check compared the main figures with those of R10. It took 33 minutes
and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS nrfe_camera: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nrfe_top: 31 passed; not applicable: frozen, rebuilt, faults
   scan: PASS  (2 partition chains, 9 top chains)
   xcheck: PASS, 6 control outputs known on every cycle after reset
   flat: PASS, no negative slack off the ports in 6 sessions
   ok    every supply wire and via of nrfe_camera under 38.5 % of the LEF limit   (typical and fast)
   ok    every supply wire and via of nrfe_top under 38.5 % of the LEF limit      (typical and fast)
   ok    every rail within its share and 2.0 % in all at 1.25 times peak power
   ok    every trunk wire at twice the minimum width or more
   ok    no TopMetal2 line wider than 5.0 um within 5.0 um of another over more than 50 um
   ok    early port registers within 0.300 ns of their mean at slow, fast

Every project check failed on its bad input, as it should. The slacks and the
power equal R10's (setup +0.263 and +0.617 ns, hold +0.053 and +0.069 ns,
105.9 and 454.4 mW), and the sign-off tables that this run wrote differ from
those of R10 in doc/signoff_tables.rst only in the line that names the run
and commit. signoff/pending and tb/pending do not exist: nothing is open.

``make handoff`` in a second fresh clone of the same commit built every view
of both levels and the sign-off tables in 19 minutes, running the layout and
the power, IR and LVS runs that it needed; its tables also equal R10's.
