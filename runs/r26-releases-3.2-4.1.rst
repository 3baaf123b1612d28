R26 Releases 3.2 and 4.1: the pixel-domain flag and the scan_en budget
=====================================================================

The first layout and sign-off of releases 3.2 and 4.1 in the working tree
of commits 5badd7e to 821ef05 (sources, constraints and flow as committed;
the bench as of 5badd7e), with ``--record``. Both partitions reached SIGNOFF
PASS; both tops passed every check but gatesim, where the bench run
``clock_stopped`` failed from one random start. The bench was mended in
2178573 and the release run R27 signs off all four levels from a clean
checkout.

.. code-block:: text

   SIGNOFF PASS nrfe_camera_r3: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS nrfe_camera_r41: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL nrfe_top_r32 (not signed off): 29 passed; failed: gatesim; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL nrfe_top_r41 (not signed off): 29 passed; failed: gatesim; not applicable: frozen, rebuilt, faults, record
   fail synth/test=clock_stopped,then=reset_both: fails from seed1: %Error: resampler.sv:351: Assertion failed in
     nrfe_tb.dut.u_u_camera2.u_resampler

Trials that decided the layout
------------------------------

- Partition timing with the new capture constraints, on the released
  layouts (``--only timing``): release 3.0's partition passed every check,
  slack and electrical included, so release 3.2 keeps it (DEF and GDS
  SHA-256 as released). Release 4.0's partition passed slack (capture hold
  +0.021 ns at the fast corner) but failed electrical: ``1 ports meet logic
  with no buffer or pad between: scan_en``, since its pin drove a scan flop's
  enable (``u_camera_config.request_wdata[7]``) beside two buffers. The port
  buffer ECO (flow/nrfe_camera/port_buffer.tcl) put one ``sg13g2_buf_4`` in
  the place of the filler beside the pin, driving the three loads that were
  not the pin's antenna diode; two nets were routed again with no violation,
  and the frozen table against release 4.0's DEF found no other change.
- The first top layouts, without a pin buffer: release 3.2's top failed
  electrical the same way (``u_apb_slave.prdata[0]`` on the pin), so both
  tops now put a buffer at the pin after placement (``SCAN_EN_PORT_BUFFER``;
  two loads in each).
- Release 4.1's first top (release 4.0's partition views, no pin buffer)
  stopped at global route: GRT-0116, with "1% of the die asks for more than
  detailed routing can fill, up to 193% near (993.6, 1195.2) um" and 390 nets
  to cross the edge at y = 1,224 um over 217 tracks. That is the mouth of the
  30 um channel between the south partitions, through which the south pins'
  nets reach the band (the picture of the routed top). Release 4.0's top had
  a like overflow there (8,971 against 8,187 in the router's total) and
  routed clean. Its pins also differed from release 4.0's: the floorplan's
  pin placer had placed them again (``make r41-lef-compare``: 586
  differences). With release 4.0's pins from its routed DEF and the pin
  buffer, the global route ended without that error (total 7,730, the same
  warning at 178%) and detailed routing with no violation. A trial of the
  same global route with congestion accepted was not kept.

Figures
-------

Sign-off figures at the slow corner for setup and the fast corner for hold;
power at the typical corner on the sign-off workload.

.. list-table::
   :header-rows: 1

   * - level
     - setup, hold (ns)
     - power (mW)
     - IR at peak
     - coverage lines, branches
     - mutants, control
     - cells at synthesis
   * - ``nrfe_camera_r3`` (3.2)
     - +0.232, +0.050
     - 84.13 (goal 88.5)
     - 0.191%
     - 98.9%, 98.7%
     - 30 of 30, 16 of 20
     - 24,334
   * - ``nrfe_camera_r41`` (4.1)
     - +0.096, +0.062
     - 72.62 (goal 77.0)
     - 0.206%
     - 98.9%, 98.7%
     - 30 of 30, 16 of 20
     - 17,126
   * - ``nrfe_top_r32`` (3.2)
     - +0.165, +0.065
     - 369.30 block (goal 386.0)
     - 0.525%
     - 99.3%, 99.2%
     - 28 of 30, 18 of 20
     - 7,963
   * - ``nrfe_top_r41`` (4.1)
     - +0.567, +0.071
     - 321.36 block (goal 340.0)
     - 0.465%
     - 99.3%, 99.2%
     - 29 of 30, 18 of 20
     - 7,969

Capture mode, where ``scan_en`` is now timed: the partitions' worst hold is
+0.050 ns (3.0's) and +0.062 ns (4.1's) at the fast corner, the tops' +0.065
and +0.071 ns; setup has 15 ns or more. ``make scan-en-arrival`` on the
tops' sign-off parasitics gives the arrival at each partition's pin from the
partition's mean clock arrival: release 3.2 1.07 to 13.80 ns, release 4.1
0.91 to 14.31 ns, within the share of 0 to 15 ns; the bad case (a share of 0
to 9 ns) fails on the partitions' pins.

The tops: release 3.2's die 2,250.24 x 2,925.72 um and release 4.1's
2,130.24 x 2,770.74 um, as their predecessors'; each abstract equals its
predecessor's in outline, pins, pin shapes, pin order and obstructions
(1,402 and 1,356 antenna notes). The flow's own extraction gave +0.216 /
+0.069 ns (3.2) and +0.511 / +0.071 ns (4.1) after the finish stage. Top
scan chains: 2,765 or 2,766 flops in chains 0 to 7 and 89 in chain 8 (3.2),
2,420 to 2,422 and 89 (4.1); 22,211 scan flops in release 3.2. Gates, floorplan,
spare (with their bad cases), abstract, drop-in and equivalence checks of
both releases passed on these builds, and so did ``eco-bench-3.2`` and
``eco-bench-4.1`` (only the new chain fails on releases 3.1 and 4.0, with two
errors) and both benches in the simulator with the assertions bound in.

Gatesim
-------

From random start 1, the first ``pix_clk`` edge of ``clock_stopped`` (1,448
ns) computed from the power-up state: in func mode a pixel-domain reset
reaches the logic only through reset_sync's output registers, which load on
``pix_clk`` edges, so with ``pix_clk`` stopped through the reset pulse the
state stays as it powered up until the first edge, and the resampler's
assertion (a window write in every position-stage cycle) fired on it. Seeds 2
and 3 and the all-ones start passed. The bench's other runs drop the resets
in test mode before the first clock edge, which takes them past the stages
to every flop; ``clock_stopped`` now does the same at power-up, with
``pix_clk`` still stopped, before its func-mode steps. The mended bench
passed design, bench and gatesim (24 of 24, every seed) on both tops, and
``eco-bench-3.2`` and ``eco-bench-4.1`` still fail only in that chain on the
old RTL.
