R05 Full sign-off of both levels after the repair stage
=======================================================

Both levels were rebuilt with the flow of commit 6425eec (extraction like
sign-off, post-route repair, trunk at full width) and run through the whole
sign-off, the partition first (13.5 minutes on 10 cores) and then the top
(11.7 minutes on 8 cores), both with ``--record``.

Partition: SIGNOFF FAIL, 27 checks passed, gatesim failed
------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow
     - +0.050 ns
   * - hold slack, fast
     - +0.039 ns
   * - power in the workload window, typical
     - 97.1 mW
   * - static IR drop
     - 0.20% (limit 0.6%)
   * - utilization (cells, taps and macros over the core)
     - 72.2%
   * - DRC, LVS, router violations
     - 0, clean, 0
   * - coverage, lines and branches
     - 98.8%, 98.6%
   * - mutants, all and control draws
     - 100%, 70%

gatesim failed ``test=reset_apb`` on both netlists from every start:
``read 846c = aaf2cd18, expected 00000000``. The testbench read map word 27 of
partition 3, which that run never loads; RTL simulation starts the SRAMs at 0
and the netlist runs fill them at random. The bench now reads only words it
has written, and a read of an unwritten word fails on RTL as well (commit
after 6425eec, "Testbench reads only table words it has written"). Re-run
with ``--only bench,gatesim``: 18 of 18 pass.

Top: SIGNOFF FAIL, 24 checks passed
-----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - what it said
     - what followed
   * - crossings
     - ``static/scan_in*`` matches no crossing
     - the entry was written from a netlist without port buffers; removed, 9 of 9 pass
   * - equiv, rtl
     - 8 of 924 macro inputs differ: ``u_camera*/scan_in``
     - the stitching rewires them; held at 0 with ``scan_en`` in the proofs, 6 of 6 pass
   * - gatesim
     - ``reset_apb`` as in the partition; ``registers`` from two random starts: ``read 2000 = 00000020, expected 00000000``
     - the first fixed in the bench; the second under investigation
   * - ir
     - VSS 1.605% (limit 1.0%), 19.3 mV at the band centre; VDD 0.650%
     - grid under rework
   * - levels
     - the partition's report says FAIL
     - follows the partition's re-run

Setup slack +0.288 ns, hold +0.035 ns, power 415.1 mW for the whole block
(392.9 mW of it in the four partitions), DRC 0, LVS clean, coverage 99.2% of
lines and 99.1% of branches, mutants 93% and 80%.

The project's EM table on these runs: the partition's worst supply density is
44.6% of the 38.5% allowance (Metal1 rails). At the top, the VSS taps on the
north edge each land on one 2 x 8 via array and carry 61 to 66 mA, 159.5% of
the allowance at the worst TopVia2 link; VDD's worst is 87.2% on TopVia2.
