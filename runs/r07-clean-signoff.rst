R07 make signoff from a clean checkout
======================================

``make signoff`` ran in a fresh clone of commit 7f161fa with an empty build
folder: synthesis and layout of both levels, the partition's views, the GDS
of both levels, the whole sign-off of the partition and then of the top (9
cores each), and every project check with its bad input. It took 27 minutes
and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS nrfe_camera: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS nrfe_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed at both levels, so the main figures lie within 2% of
those of R06 in runs/signoff.csv. The project's checks passed: scan shift
through the 2 partition chains and the 9 top chains, the four-state reset
check, flat timing, the EM and IR tables, clock-trunk widths and TM2.bR
spacing, and each failed on its bad input as it should.

The early port-register check (commit 7afc106) came after this commit and was
run on the R06 layout, which the clean build reproduces.
