R27 Releases 3.2 and 4.1: release run
=====================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=R27`` from a clean checkout
of commit 8677343, with build/ empty, beside a CI run of the same commit on
the same cores (the CI run passed, exit 0, in 51 minutes).

.. code-block:: text

   SIGNOFF PASS nrfe_camera_r41: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nrfe_camera_r3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nrfe_top_r41: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS nrfe_top_r32: 31 passed; not applicable: frozen, rebuilt, faults
   release-hashes: 4 released DEF and GDS files as recorded
   EXIT 0 after 158 minutes (builds about 40, the two sign-off lanes about 60, the checks after them about 55)

- Builds. Both releases from an empty build/ (release 2.0's partition for
  the frozen table of ``nrfe_camera_r3``, release 3.0's and 4.0's
  partitions, the port buffer ECO, both tops) took about 40 minutes beside
  the CI run. Every final DEF and GDS of releases 3.2 and 4.1 equals R26's
  by SHA-256 (``nrfe_camera_r41`` 95fcd6b0... / 12bea1bd..., ``nrfe_top_r32``
  2cd66768... / d6996f23..., ``nrfe_top_r41`` a9a40052... / 1fc281eb...);
  they were added to runs/release_hashes.txt after this run, so this run's
  ``release-hashes`` checked the four files of releases 3.0's and 4.0's
  partitions.
- Sign-off. The figures equal R26's (the record check passed within 2%),
  the tops now with gatesim 24 of 24: setup and hold +0.232 / +0.050,
  +0.165 / +0.065 ns (3.2) and +0.096 / +0.062, +0.567 / +0.071 ns (4.1);
  power 84.13 / 369.30 mW and 72.62 / 321.36 mW; mutants 30, 16 / 28, 18
  and 30, 16 / 29, 18.
- Equivalence: all four final netlists EQUIVALENT to their RTL.
- Own checks, release 3.2: scan shift through every chain (partition 2 x
  2,475, top 2,765 or 2,766 and 89), four-state reset, flat timing +0.231 /
  +0.050 ns, IR at 1.25 x peak 0.770% VDD and 0.883% VSS, current density
  at the fast corner 42.0% (partition) and 85.8% (top) of the allowance,
  trunk and TopMetal2 spacing, early port registers 0.019 / 0.009 ns from
  their mean, ``scan-en-arrival`` 1.07 to 13.80 ns.
- Own checks, release 4.1: scan (2 x 2,131, top 2,420 to 2,422 and 89),
  four-state reset, flat timing +0.379 / +0.066 ns, IR at 1.25 x 0.731% and
  0.839%, current density 41.4% and 57.8% of the allowance, trunk and
  TopMetal2 spacing, early port registers 0.031 / 0.019 ns,
  ``scan-en-arrival`` 0.91 to 14.31 ns.
- The sign-off tables (doc/signoff_tables.rst, doc/signoff_tables_4.1.rst)
  and the worst paths (runs/worst-paths.rst, runs/worst-paths-4.1.rst) come
  from this run.
- Each release's own checks passed: release 3.2's floorplan (partition and
  top), spare checks with their bad cases, abstract record, drop-in abstract
  against eco/3.1, ``eco-bench-3.2`` (only the clock_stopped chain fails on
  release 3.1), ``tb-r32-starts`` and the power breakdown; release 4.1's
  floorplan, abstract record, spares, drop-in against eco/4.0 (top and
  partition), ``eco-bench-4.1``, ``tb-r41-bench`` and the power breakdown.
- Every bad input failed as it must, on release 3.2's levels: scan, four-state
  reset, flat timing, power tables, the floorplan and spare checks, the
  released hashes, the power breakdown and estimate, the tail-start and
  latency assertions, the partition floorplan and abstract of release 4.x,
  the gate, the moved pin of release 4.0's abstract, and the scan_en share
  narrowed to 9 ns.
