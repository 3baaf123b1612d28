R03 Outline at freeze, both levels routed
=========================================

The partition's width (whole 30 um strap pitches) and height are now derived
together from the cell area at 62% and the die relation die_h = 1.3 die_w,
with die_w = 2 W + 30 um channel and die_h = 2 H + band + two edge strips.
Widths of 1,020 and 1,050 um did not fit; 1,080 um did. Flow scripts of
commit 05dfb02; synthesis as R01.

.. list-table::
   :header-rows: 1

   * - outline
     - R02
     - R03
   * - partition
     - 1,020.00 x 1,343.12 um
     - 1,080.00 x 1,270.08 um
   * - die
     - 2,361.60 x 3,069.36 um (7.25 mm2)
     - 2,250.24 x 2,925.72 um (6.58 mm2)
   * - partition utilization at the floorplan
     - 61.7%
     - 61.8%

Timing from the flow's own extraction, in ns:

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - partition, placed
     - +0.099
     - +2.315
     - 
     - 
   * - partition, routed
     - +0.163
     - +2.287
     - +0.166
     - +0.053
   * - top, placed
     - +0.352
     - +2.260
     - 
     - 
   * - top, routed
     - +0.415
     - +2.059
     - +0.110
     - +0.002

Both levels route with 0 router violations and 0 antenna violations, and both
flow gates and floorplan checks pass. The early sign-off of both placed
levels gives PARTIAL with sdc, constrained and exceptions passing.

Hold buffers at the top fell from 2,038 to 1,376. The chains now visit the
latency groups from the latest to the earliest (scan hops between groups from
194 to 0), port budgets count from the mean clock arrival after the tree (534
buffers on camera inputs had been sized against the ideal clock), clock gates
and SRAMs hang on their own roots, and the stitcher SRAMs are clocked about
1.2 ns ahead of their registers, which meets their 0.39 ns input hold.

Open after this run
-------------------

- The top's hold at the fast corner is +0.002 ns from one extraction for both
  corners; sign-off extracts the fast corner at minimum RC.
- 468 hold buffers remain on the west input steps and 193 on the east outputs,
  because the early group sits about 1.1 ns before the mean clock arrival.
- 256 registers sit 0.3 ns past the core group's target behind
  ``u_config_bridge.u_issue_gate``, which drives 176 configuration registers
  over all four partitions.
