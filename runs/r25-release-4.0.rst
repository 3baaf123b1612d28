R25 Release 4.0: release run
============================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=R25`` ran from a clean
checkout of commit faa821b, with build/ empty, on the machine's 15 cores,
beside two clean-clone runs of ``.ci/run`` and release 4.0's working-tree
checks for part of its time. It built every release's levels to GDS in 20
minutes, release 4.0's beside the others, and signed off the eleven
configurations in two lanes of seven threads in 93 minutes (09:45 to 11:38):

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
   SIGNOFF PASS nrfe_camera_r4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nrfe_top_r4: 31 passed; not applicable: frozen, rebuilt, faults
   release-hashes: every released DEF and GDS as recorded
   Verdict: EQUIVALENT (r2-equiv, r21-equiv, r3-equiv, r31-equiv, r4-equiv: seven netlists)

Every released layout of releases 1.0 to 3.1 kept its recorded SHA-256
after release 4.0's changes to the shared stage scripts (design review
RS4-2), and release 4.0's clean build equals R24's by SHA-256 (partition DEF
64378dc0..., GDS cc37ec5a...; top DEF 28802e50..., block GDS 6ebf71e3...),
although it was built here beside the other releases.

After the sign-offs, the released hashes and the equivalence proofs, the
run took each release in turn for its fast-corner power and IR runs and the
project's checks (scan shift through every chain, four-state reset, flat
timing in six sessions, current density at both corners, IR at 1.25 x peak,
clock trunk, TopMetal2 spacing, early port registers, worst paths, sign-off
tables). Releases 1.0 to 3.1 passed every one of them by 13:06, and release
4.0 had passed scan, four-state reset and flat timing by 13:23, with no
FAILED line. Release 4.0's remaining checks, the releases' own checks
(``OWN_CHECKS_x``) and every bad input were still running when this record
was written at 13:25, so their outcome in this run is not recorded, and the
run's exit status is not known here. On the identical build of release 4.0
(equal by SHA-256, above) the same checks, release 4.0's own checks and
their bad cases had passed in the working tree (run record R24).

The lanes took 93 minutes, where the eleven sign-offs took 181 minutes
between them, 14 to 21 minutes each at seven threads. Commits after faa821b change documents, ``make ci``, the
hand-off manifest and the worst-path table's stage count of port paths,
none of which the sign-off reads.

Power step keyed on content (design review RV31-3, RS4-11)
----------------------------------------------------------

A trial in the working tree with release 4.0's partition, the runs moved to
a folder of their own (``POWER_SIGNOFF_DIR=build/rv313``):

.. code-block:: text

   first call:                    build/rv313/nrfe_camera_r4.sha256: inputs changed
                                  signoff run signoff/nrfe_camera_r4.toml --only power,ir,lvs ...
   touch of the DEF, second call: nothing run
   a comment line added:          build/rv313/nrfe_camera_r4.sha256: inputs changed
                                  signoff run signoff/nrfe_camera_r4.toml --only power,ir,lvs ...

The DEF was then put back (SHA-256 64378dc0... again).

Mask list by cell (design review RV31-2)
----------------------------------------

On release 3.0's and 3.1's builds of a clean checkout of 8905fac, with the
corrected check:

.. code-block:: text

   PASS  2 cells differ, all inside the partition cell nrfe_camera                (r3-mask-list)
   FAIL  1 of 1 cells that differ lie outside the partition cell nrfe_camera: nrfe_top   (bad case)
   PASS  1 cell differs, the top cell nrfe_top alone                               (r31-mask-list)
   FAIL  1 of 1 cells that differ are not the top cell nrfe_top: nrfe_camera       (bad case)
