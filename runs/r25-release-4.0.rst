R25 Release 4.0: release run
============================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=R25`` ran from a clean
checkout of commit faa821b, with build/ empty, on the machine's 15 cores,
beside two clean-clone runs of ``.ci/run`` and release 4.0's working-tree
checks for part of its time, and ended with exit status 0. It built every release's levels to GDS in 20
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
tables), then each release's own checks and every bad input. Every check
passed and every bad input failed as it must, with no FAILED line, and the
run ended with exit status 0 after 230 minutes (09:45 to 13:36). Among the
lines:

.. code-block:: text

   runs failing on release 2.0: run/test=apply_refused of 12                          (eco-bench-2.0)
   runs failing on release 3.0: run/test=apply_refused, run/test=registers,then=apply_marking of 12  (eco-bench-3.0)
   runs failing with eco/4.0/bench_release_3.1.json: run/test=apply,then=two_taps of 12   (eco-bench-3.1)
   test=apply,then=two_taps errors: 5391
   port comparison: PASS, 15 of 15 runs equal with the bench passing on both          (r3-port-compare)
   PASS  9 layers differ, none below Metal1                                           (mask-list, r31-mask-list)
   PASS  2 cells differ, all inside the partition cell nrfe_camera                    (r3-mask-list)
   PASS  1 cell differs, the top cell nrfe_top alone                                  (r31-mask-list by cell)
   r21-lef-compare: the top's LEF equals release 2.0's
   r31-lef-compare: the top's LEF equals release 3.0's
   PASS  the release's own partition views (lef, slow, typ, fast, insertion, gds) as recorded   (r4-abstract-check)

The 230 minutes include two clean-clone runs of ``.ci/run`` (34 and 38
minutes) and release 4.0's working-tree checks on the same cores for part of
the time; the release run of 3.1 (R23) took 184 minutes alone for nine
configurations.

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
