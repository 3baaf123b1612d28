Integration notes
=================

``nrfe_top`` is handed over as a hard block with its GDS, LEF abstract,
Liberty views at the slow, typical and fast corners, netlist, SPEF and one SDC
per mode. The four ``nrfe_camera`` partitions are already merged into its GDS.
``make handoff`` builds every view into ``build/handoff/``.

Placement and supply
--------------------

- The block is a rectangle 1.3 times as tall as wide. Camera ports and
  ``pix_clk`` are on the west edge, the views on the east edge, APB, test and
  ``pix_rst_n`` on the south edge.
- Signals route on Metal1 to Metal5 inside the block; the chip may route over
  it only on TopMetal1 and TopMetal2 where the LEF shows no obstruction.
- ``VDD`` and ``VSS`` enter on TopMetal2 at three taps per rail on the north
  edge and three on the south edge, in the 40 um edge strips. The chip's grid
  must feed all twelve taps. The block's share of the static IR-drop budget is
  1.6% at peak power (0.6% in the partitions and 1.0% in the top), which leaves
  the rest of the 2% at 1.25 times peak for the chip.
- Supply current at peak load is the sustained run's power over the 512 active
  cycles of a line with all four cameras aligned. The electromigration table
  gives it per layer.

Clocks and resets
-----------------

- ``pix_clk`` is 155 MHz; drive it from the west with a clean, balanced net.
  The block's clock pin sees the trunk's first buffer. ``pclk`` is 50 MHz and
  asynchronous to ``pix_clk``.
- ``pix_rst_n`` and ``presetn`` are asserted asynchronously and released
  inside the block through synchronizers. Hold each low for at least 60 ns
  in functional mode and 120 ns in the test modes.
- The port budgets are those of the timing views: camera inputs 2.6 ns after
  ``pix_clk``, view outputs 3.2 ns before it, APB 9 ns each way on ``pclk``.

Test
----

- ``test_mode`` and ``scan_en`` are static in each mode and are never
  registered. In ``shift`` both are 1, in ``capture`` ``test_mode`` is 1 and
  ``scan_en`` is 0; both clocks then run at 25 MHz from their own pins.
- Nine chains: ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 are on
  ``pix_clk`` and each runs through a share of the top's flops and one
  partition chain; chain 8 holds the ``pclk`` flops. Chain lengths are listed
  in the layout reports.

Configuration
-------------

Settings and tables are loaded over APB during line blanking, and a write of 1
to APPLY makes new settings take effect together at the next line pair of each
view. The register map and the outcome of colliding requests are in the
interface specification (doc/interface.rst). The block's latency from a left
camera's line start to its view line start is constant and readable in
VIEW_LATENCY.
