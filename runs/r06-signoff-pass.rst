R06 Sign-off passes at both levels
==================================

After the testbench fixes of R05 and the top's grid change, both levels ran
the whole sign-off again with ``--record``: the partition with the testbench
of commit 3db2bd7 (13.3 minutes on 8 cores), then the top with the grid of
commit e85aad3 (11.4 minutes on 10 cores). The partition's layout is that of
R05.

.. code-block:: text

   SIGNOFF PASS nrfe_camera: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS nrfe_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Top grid
--------

The top's VSS had dropped 1.61% against its 1.0% share. Every VSS pin sat at
least 14.9 mV above ground, even beside the south strip, while VDD started at
1.3 mV: a common offset between the taps and the grid. Each VSS tap, the inner
rail, reached its bus under the VDD bus through 16 TopVia2 cuts, a TopMetal1
jumper and 48 more cuts, about 0.22 ohm in series with 55 mA. The VSS taps
now run straight on TopMetal2 through gaps in the VDD bus, which continues on
a TopMetal1 copy stitched along the strip, and every strap end lands on its
bus through a full via array. The sign-off IR solver joined no TopMetal2
strap to a TopMetal2 bus at the strap's lower end, which nearly cut the south
strip off VSS; each VSS strap end therefore also lands on a TopMetal1 piece
under its bus.

.. list-table::
   :header-rows: 1

   * - top, at 415.1 mW
     - R05
     - R06
   * - VDD drop
     - 0.650%
     - 0.552%
   * - VSS drop
     - 1.605%
     - 0.648%
   * - worst TopVia2 current, share of the EM allowance
     - VSS 159.5%
     - under the allowance
   * - setup / hold slack
     - +0.288 / +0.035 ns
     - +0.288 / +0.035 ns

Own checks on these runs
------------------------

- EM table: every supply wire and via of both levels under 38.5% of the LEF
  limit; worst the Metal1 rails, 44.6% of the allowance in the partition and
  75.3% in the top's band.
- IR table: sums at 1.25 times peak 0.94% on VDD and 1.06% on VSS, within 2%.
- Flat timing: worst setup +0.049 ns and hold +0.034 ns over func, shift and
  capture at both corners, port paths left to each level's sign-off.
- Trunk widths and TM2.bR spacing pass (closest wide TopMetal2 pair 5.000 um).

- Early port registers (216, west camera and east view registers): within
  0.060 ns of their own mean at slow and 0.034 ns at fast, against 0.300 ns.
