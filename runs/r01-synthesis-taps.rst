R01 First synthesis and the choice of TAPS
==========================================

Both levels were synthesized at full size at the slow corner (6.45 ns,
registers kept by name and polarity, scan flops not yet in), from the RTL of
commit 7fee5d5. The partition was run at TAPS = 2 and TAPS = 4; TAPS = 3 has
no symmetric kernel and is not supported.

.. list-table::
   :header-rows: 1

   * - level, TAPS
     - logic
     - buffers
     - flops
     - clock gates
     - total (with SRAMs)
     - cell area um2
     - synthesis slack estimate
   * - partition, 2
     - 10,592
     - 1,913
     - 4,241
     - 15
     - 16,768
     - 329,487
     - +0.12 ns
   * - partition, 4
     - 16,050
     - 2,944
     - 4,929
     - 15
     - 23,945
     - 427,649
     - +0.08 ns
   * - top, partitions as macros
     - 4,774
     - 664
     - 2,402
     - 22
     - 7,870
     - 169,831
     - +0.004 ns

TAPS = 4 comes nearest the partition's estimate of 27,000 cells and stays
there. The partition is 3,055 cells (11%) under its estimate, and the top's
own logic is 7,870 cells against 18,000. The whole block holds about 103,650
cells against the planned 126,000. Nothing was added to close the gap; the
estimates assumed wider stitcher and configuration logic than the
specification needs.

The latest path at TAPS = 4 is the gain loop's error times gain multiply
(``u_correction.out_pixel`` to ``u_gain_update.update_5``). The synthesis
estimate's own path report, with ideal clocks and fan-out wires before repair,
shows it at -0.56 ns; placement decides (R02).
