R09 Clean sign-off with --record, stopped on a trunk spacing violation
======================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
c28d804, to renew runs/signoff.csv after R08 had moved every main figure.
The partition signed off and its figures were recorded:

.. code-block:: text

   SIGNOFF PASS nrfe_camera: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The top's sign-off failed in routing, and the run was stopped there:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 287 s
           fail rules/Metal_Spacing/Metal3: 1 in build/signoff/nrfe_top/routing/violations.txt: clk_branch_u_camera0_out and net1461 at 1112.930 1446.900 um

The flow's own check had seen the same marker in ``repair_drc.rpt``, which
the CI gate reads, so CI would have failed too. The net ``net1461`` leaves a
repair buffer placed next to the branch buffer of partition 0 and runs on
Metal3 around the branch buffer's output via, 0.18 um from the trunk's
widened Metal3 piece (0.21 um needed). The flow widens the trunk's tapers
after routing, checks, and routes the crowded nets again, but each detailed
route writes the trunk's tapers anew, so every round met the same spot and
the sixth ended with the violation.

The cause is the crowding at the trunk buffers' pins. The trunk buffers now
keep four free sites on each side (placement padding at every stage from the
tree on). On the rebuilt top the trunk is widened in two rounds and the flow's
checks report no violation; routing, crossings, timing, placement, grid and
antenna passed on that layout (setup +0.617 ns, hold +0.069 ns).

The top's fast-corner power run of this commit still left the partitions
out, which commit 4da8edd mended after R08 (the partition's power runs take
LVS along). R10 repeats the whole run on the fixed commit.
