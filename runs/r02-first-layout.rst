R02 First layout of both levels
===============================

The partition flow ran from the synthesized netlist of R01 to a routed
database, and the top flow from its own netlist, with the partition as its
abstract and slow timing view, to a global route. Slow corner, 5% derates,
0.2 ns setup uncertainty, flow scripts of commits 674b99a and 9c22c1d.

Partition
---------

The outline came from the cell area at 62% with the strips set by width:
1,020.00 x 1,343.12 um. The five strips stand against the east edge with
their pin edges toward their bands, and a 220 um column on the west joins the
bands.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - utilization
   * - placed, ideal clock
     - +0.08 ns, TNS 0
     - 
     - 64.7% of rows
   * - after the clock tree
     - +0.05 ns
     - +0.10 ns
     - 72% of core
   * - routed, extracted
     - +0.16 ns
     - +0.06 ns (fast)
     - 0 router violations, 0 antenna

The placed paths that bind are the map SRAM's read into its register
(``u_resampler.resample_map`` to ``map_word``, +0.084 ns), as the plan
expected from the macro's 5.2 ns clock-to-output. Congestion at placement was
45% on Metal2 and at most 109% in one spot of the west column.

Top
---

The die followed from the partition: 2,361.60 x 3,069.36 um at a ratio of
1.2997. Placement gave +0.36 ns with TNS 0 at 41.6% of the top's rows. After
the tree, 2,038 hold buffers stood in the top, 623 of them on data paths
between the latency groups and 194 on scan hops between groups.

What followed
-------------

The partition was 73 um taller than the plan's 1.27 mm, which left 115.8 um
strips beside the partitions in the die that hold nothing. R03 derives the
partition's width and height together from the die relation. The hold
buffers called for chains ordered by latency group (R03).
