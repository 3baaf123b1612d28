R10 Clean sign-off of the closure, figures recorded
===================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
7eebaad with an empty build folder: synthesis and layout of both levels, the
partition's views, the GDS of both levels, the whole sign-off of the
partition and then of the top (8 cores each), power, IR and LVS of the
partition and power and IR of the top again at the fast corner, every project
check with its bad input, the worst-path excerpts and the sign-off tables. It
took 39 minutes and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS nrfe_camera: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nrfe_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   scan: 2 of 2 chains pass / 9 of 9 chains pass
   xcheck: PASS, 6 control outputs known on every cycle after reset
   flat: PASS, no negative slack off the ports in 6 sessions
   ok    every supply wire and via of nrfe_top under 38.5 % of the LEF limit   (typical and fast)
   ok    every rail within its share and 2.0 % in all at 1.25 times peak power
   ok    every trunk wire at twice the minimum width or more
   ok    early port registers within 0.300 ns of their mean at slow, fast

The record check is not applicable in a run that records; runs/signoff.csv
holds this run's main figures from this run on. The lock check passed, since
the clone stood beside the locked limits; the goals, the outline at RTL freeze
among them, passed at both levels.

The worst paths are in runs/worst-paths.rst, generated from this run's
reports. What limits each level:

- Partition setup, +0.263 ns: the line buffers' read into ``held_word``. The
  SRAM takes 5.45 ns from its clock at the slow corner, and one buffer and
  the register's setup follow. The register sits at the pin, so what is left
  is the SRAM's own read time.
- Partition hold, +0.053 ns: the map SRAM's data and address pins, after
  repair's delay cells, at the fast corner.
- Top setup, +0.617 ns: the view A stitcher's blend multiply, 27 stages from
  ``diff_value`` to ``product_low``.
- Top hold, +0.069 ns: a pclk scan hop, wire only, from
  ``u_apb_slave.prdata[6]`` to a ``u_config_bridge`` flop behind the request
  clock gate. The gate puts the capture clock 0.26 ns after the launch; the
  0.24 ns clock-to-output and the flop's hold time of -0.13 ns leave 0.069 ns
  over the 0.05 ns uncertainty. Hold repair keeps 0.03 ns in hand, so the
  ends just above it were left alone.

.. list-table::
   :header-rows: 1

   * - figure
     - R07
     - R10
   * - partition setup / hold (ns)
     - +0.050 / +0.039
     - +0.263 / +0.053
   * - top setup / hold (ns)
     - +0.288 / +0.035
     - +0.617 / +0.069
   * - partition power, typical / fast corner (mW)
     - 97.1 / not run
     - 105.9 / 131.9
   * - block power, typical / fast corner (mW)
     - 415.1 / not run
     - 454.4 / 565.4
   * - top IR drop, VDD / VSS (%)
     - 0.55 / 0.65
     - 0.53 / 0.76
   * - sum of both levels at 1.25 x peak, VDD / VSS (%)
     - 0.94 / 1.06
     - 0.92 / 1.22
   * - worst current density, partition (% of allowance)
     - 44.6, typical
     - 52.0 typical, 55.0 fast
   * - worst current density, top (% of allowance)
     - 75.3, typical
     - 62.3 typical, 69.0 fast
   * - cells as placed, partition / top
     - 29,700 / 12,613
     - 29,688 / 12,811

Not run here: the release bars (R11).
