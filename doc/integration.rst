Integration notes
=================

``nrfe_top`` is handed over as a hard block. The four ``nrfe_camera``
partitions are merged into its GDS, and the block has no pads. ``make
handoff`` builds every view below for release 3.2 into ``build/handoff/3.2/``
(``TOP_RELEASE=4.1`` for the two-tap variant) from a checkout, running the
layout and the sign-off power and IR runs that are missing. The figures on
this page come from run R14 (release 2.0) unless a line names another run;
release 2.1's are in its run record (R16), release 3.0's in R19, release 3.1's
in R22 and R23, release 4.0's in R24, and releases 3.2 and 4.1's in R26.

Releases 3.2 and 4.1 are the current releases, one of each variant. Each
keeps the RTL of its predecessor (3.1, 4.0) but for one mend at the top: the
"pixel domain in reset" flag now stays set until the pixel domain has left
reset, so a pixel-domain request made before ``pix_clk`` has run ends with
``pslverr`` instead of holding the bus (interface, STATUS). Both also time
``scan_en`` in ``capture`` (0 to 9 ns at the south pin) and have a buffer at
each level's ``scan_en`` pin. Drop-in:

- Release 3.2 keeps release 3.0's partition unchanged (same DEF and GDS) and
  lays out its top again. Release 4.1's partition is release 4.0's with one
  buffer at its ``scan_en`` pin, in the place of a filler cell, every other
  cell in place (the sign-off's frozen table); its top is laid out again.
- Each top's abstract equals its predecessor's in outline, pins, pin shapes,
  pin order and obstructions (``make r32-lef-compare``, ``make
  r41-lef-compare``, against the released abstracts in eco/3.1 and eco/4.0;
  release 4.1's partition abstract against release 4.0's). Only the pins'
  antenna figures differ, so the chip's antenna check reads the new LEF.
- Every mask of the top cell is new, and the timing, power and parasitic
  views must be taken again. The capture models now carry ``scan_en``'s
  setup and hold.
- The scan chains are new: release 3.2's top chains 0 to 7 hold 2,765 or
  2,766 flops and chain 8 holds 89 (release 3.1: 2,763 to 2,767 and 87),
  release 4.1's 2,420 to 2,422 and 89 (release 4.0: 2,419 to 2,422 and 87),
  so patterns are made again for each release (Test). The partitions'
  chains are their predecessors' (2 x 2,475 and 2 x 2,131 flops).
- Figures of both releases are in R26 and R27 and in the sign-off tables
  of each release in its hand-off folder.

Release 4.0 is the two-tap derivative, a second variant beside release 3.1
for sorters that accept linear resampling. Both levels are hardened again
from release 3.1's sources with the partition at TAPS = 2 (specification,
Release 4.0), so every mask and every view is new and nothing of release
3.1's layout carries over. ``make handoff TOP_RELEASE=4.0`` builds its views
into ``build/handoff/4.0/`` at the commit that the README names for the
earlier releases. Its drop-in:

- Outline 2,130.24 x 2,770.74 um (5.90 mm2), partitions 1,020.00 x
  1,190.70 um. The pins keep their edges, layers and order by edge as below,
  at new places along the shorter edges (the top's floorplan places them
  again), and the supply taps are six a rail, three on each of the north
  and south edges, at the new strap positions.
- Cell names ``nrfe_top`` and ``nrfe_camera`` as in release 3.1, because a
  chip holds one front end. The two variants cannot share a library: each
  release is built and handed off in its own folder, and release 4.0's top
  stops on any partition view other than its own.
- L_P 40 and VIEW_LATENCY 51 (release 3.1: 41 and 52), the APPLY verdict
  one cycle earlier (T0 + 107), offsets clamped at 23 pixels instead of 22.
  The register map is release 3.1's; LATENCY reads 40 (0x28) and tells the
  variant apart once the pixel domain runs (ID is the same in both).
- Scan: the partition has two chains of 2,131 flops (release 3.1: 2,475),
  top chains 0 to 7 hold 2,419 to 2,422 and chain 8 holds 87, so release
  3.1's patterns do not fit.
- Power 322.5 mW for the block at the typical corner and 404.5 mW at the
  fast corner (partition 72.6 and 91.3 mW), on the sign-off workload. Static
  drop of both levels at 1.25 x peak 0.764% on VDD and 0.807% on VSS. At
  the fast corner each VDD tap carries 41.9 to 57.9 mA and each VSS tap 26.1
  to 39.4 mA. All from run R24.

Release 3.1 is a metal-only revision of release 3.0's top (release 2.1's
routed top): it fixes the APPLY marking (design review RV21-1) with four of
the top's spare cells and 14 moved gate inputs, and its partition is release
3.0's, unchanged. Every cell, spares and fill included, keeps its master and
place, so the base masks are release 3.0's; in the block's GDS only the top
cell changes, on Metal1 to Metal5 and Via1 to Via4 (9 masks; TopMetal1,
TopMetal2 and their vias, and the partition cell, are unchanged: ``make
r31-mask-list``). The outline, ports, pins, pin order and supply taps are
release 2.1's (the sign-off's frozen table), the block's abstract equals
release 3.0's (``make r31-lef-compare``), and the scan chains are release
3.0's, so release 3.0's scan patterns serve. The timing and power views must
be taken again. What host software sees of the new rule is under
Configuration. ``make handoff TOP_RELEASE=3.0`` still builds release 3.0's
views.

Release 3.0 is a base-layer respin of the partition alone, for power: the
resampler's window is written in place instead of shifted, and clock gates
hold every flop that a pixel does not need (specification, Power recovery in
release 3.0). It drops into release 2.1's routed top, whose DEF is used
unchanged. The partition's outline, ports, pins, pin shapes, pin order and
obstructions are release 2.0's (``make r3-lef-compare``; only antenna
figures of the pins differ), so the block's abstract is release 2.1's. In
the block's GDS only the partition cell changes (``make r3-mask-list``), so
every mask of the top cell is release 2.1's and the partition's masks are
new. Function at the ports is release 2.1's cycle for cycle (``make
r3-port-compare`` over every bench run), with the same latency (L_P = 41),
line rate and write-back. For the integrator the power, the supply current
and the IR drop go down (Supply taps), and the timing and power views must
be taken again. Every known limitation of release 2.1's top stays, among
them RV21-1 (Known limitations). ``make handoff TOP_RELEASE=2.1`` still
builds release 2.1's views.

Release 2.1 is a metal-only revision of release 2.0's top: it fixes the APPLY
rule (design review RV2-1 and RV2-2) with the top's spare cells, and its
partition is release 2.0's, unchanged. Every cell, spares and fill included,
keeps its master and place, so the base masks (wells, active, poly, implants,
contact) are release 2.0's, and only Metal1 to Metal5 and Via1 to Via4 change
(9 masks; TopMetal1, TopMetal2 and their vias are unchanged, ``make
mask-list``). The outline, ports, pins, pin order and supply taps are release
2.0's, which the sign-off's frozen table checks against release 2.0's routed
top. The abstract of the block equals release 2.0's, since no pin or
obstruction changes; the timing and power views must be taken again. What
host software sees of the new rule is under Configuration.

Release 2.0 is a base-layer revision with the function of release 1.1: both
levels are placed and routed again with spare cells, so that a functional
fix can be made in the metal layers alone (see Spare cells below). It drops
into the chip floorplan in place of release 1.1: the outline, the ports,
every pin's layer, place and size, the pin order and the supply taps are
those of release 1.1. ``make handoff TOP_RELEASE=2.0``, ``TOP_RELEASE=1.1``
and ``TOP_RELEASE=1.0`` still build the views of the earlier releases, into
``build/handoff/2.0/``, ``build/handoff/1.1/`` and ``build/handoff/1.0/``.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - files
     - corner or mode
     - how it is made
   * - GDS
     - ``nrfe_top.gds``, ``nrfe_camera.gds``
     - 
     - the routed DEF streamed with the kit's cell and SRAM layouts; the top's holds the partitions
   * - LEF abstract
     - ``nrfe_top.lef``, ``nrfe_camera.lef``
     - 
     - from the routed database; every layer in use is closed over the whole outline except at the pins
   * - Liberty
     - ``nrfe_top_slow.lib``, ``_typ``, ``_fast``
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
     - a timing model of the routed top, one session for each corner, with that corner's extraction, the func
       constraints and the partitions' own models
   * - Liberty, test modes
     - ``nrfe_top_shift_slow.lib``, ``nrfe_top_capture_slow.lib``, and ``_typ``, ``_fast`` of each
     - shift and capture at each corner
     - as above, one session for each mode and corner, with that mode's constraints and the partitions' models
       of the same mode and corner
   * - netlist
     - ``nrfe_top.v``, ``nrfe_camera.v``
     - 
     - the routed netlists; the top instantiates ``nrfe_camera`` four times
   * - SPEF
     - ``nrfe_top_slow.spef``, ``_typ``, ``_fast``
     - each corner
     - extraction of the routed DEF; the top's SPEF holds its own nets, each partition's its own
   * - SDC
     - ``nrfe_top_func.sdc``, ``_shift``, ``_capture``
     - func, shift, capture
     - the sign-off constraints of each mode, with the clocks propagated
   * - tables
     - ``signoff_tables.rst``
     - typical and fast
     - current density, IR drop, clock trunk and TopMetal2 spacing (the sign-off tables)

Each Liberty model describes one mode. Chip-level scan timing reads the
``shift`` and ``capture`` models, whose scan ports are timed at the 25 MHz
test clocks; the ``func`` models leave the scan data ports untimed. From
releases 3.2 and 4.1 the ``capture`` models also time ``scan_en``, which
switches between the shift and the capture pulse. The
models carry no power tables; peak power is given below. Paths from register to register inside the block are not in
them. The LEF abstract gives the pins' antenna gate, diffusion and metal
areas, and leaves no layer free over the block.

Outline and pins
----------------

The block is 2,250.24 um wide and 2,925.72 um tall (6.58 mm2). Signal pins are
on Metal2 to Metal5. Nothing above the block is free: the block's grid uses
TopMetal1 and TopMetal2 over its whole area, and the chip's grid joins it
only at the taps below.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
   * - west
     - ``pix_clk``, ``camK_valid``, ``camK_line_start``, ``camK_pixel`` (K = 0 to 3)
     - Metal3, Metal5 (``pix_clk`` on Metal5)
   * - east
     - ``view_a_*``, ``view_b_*``
     - Metal3, Metal5
   * - south
     - APB3, ``pclk``, ``presetn``, ``pix_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - Metal2, Metal4
   * - north and south
     - ``VDD``, ``VSS`` taps
     - TopMetal2

Supply taps
-----------

Each rail enters at three taps on the north edge and three on the south, each
a TopMetal2 pin 16 um wide and 4 um deep at the die edge. The chip's grid must
reach all twelve. Currents are those of the sign-off IR runs at peak power,
summed where each tap's source meets the grid (``make power-checks``, run
R19 for release 3.0, R17 for release 2.1).

.. list-table::
   :header-rows: 1

   * - rail
     - x centre (um)
     - south, typical (mA)
     - north, typical (mA)
     - south, fast (mA)
     - north, fast (mA)
   * - VDD
     - 367.50
     - 47.9 (2.1: 59.0)
     - 54.4 (2.1: 67.1)
     - 54.3 (2.1: 66.8)
     - 61.7 (2.1: 75.8)
   * - VDD
     - 1,117.50
     - 41.8 (2.1: 51.4)
     - 51.4 (2.1: 63.4)
     - 47.4 (2.1: 58.1)
     - 58.4 (2.1: 71.7)
   * - VDD
     - 1,867.50
     - 52.9 (2.1: 65.3)
     - 58.6 (2.1: 72.4)
     - 60.0 (2.1: 73.9)
     - 66.5 (2.1: 81.9)
   * - VSS
     - 412.50
     - 47.5 (2.1: 58.5)
     - 66.1 (2.1: 81.4)
     - 53.9 (2.1: 66.1)
     - 75.0 (2.1: 92.1)
   * - VSS
     - 1,162.50
     - 39.7 (2.1: 48.9)
     - 56.6 (2.1: 69.9)
     - 45.1 (2.1: 55.3)
     - 64.3 (2.1: 79.0)
   * - VSS
     - 1,912.50
     - 41.1 (2.1: 50.8)
     - 55.9 (2.1: 69.1)
     - 46.7 (2.1: 57.5)
     - 63.5 (2.1: 78.2)

Release 4.0's taps lie at the new strap positions, with these currents at
peak power (run R24):

.. list-table::
   :header-rows: 1

   * - rail
     - x centre (um)
     - south, typical (mA)
     - north, typical (mA)
     - south, fast (mA)
     - north, fast (mA)
   * - VDD
     - 367.50
     - 42.4
     - 47.6
     - 48.3
     - 54.2
   * - VDD
     - 1,057.50
     - 36.8
     - 44.8
     - 41.9
     - 51.1
   * - VDD
     - 1,777.50
     - 46.4
     - 50.8
     - 52.9
     - 57.9
   * - VSS
     - 412.50
     - 34.6
     - 28.5
     - 39.4
     - 32.5
   * - VSS
     - 1,102.50
     - 28.3
     - 23.2
     - 32.3
     - 26.5
   * - VSS
     - 1,822.50
     - 29.1
     - 22.8
     - 33.2
     - 26.1

The sign-off's DRC of both levels, in every release, runs without the
density rules (the block carries no metal fill), so the chip's fill and its
density check must cover the block's area.

Peak power is 368.3 mW at the typical corner and 459.8 mW at the fast corner
(1.32 V) in release 3.0 (R19), against 454.2 and 565.1 mW in release 2.1
(R16, R17), with all four cameras at full rate on random texture and every
gain updating. A partition takes 84.1 mW at the typical corner (105.6 mW in
release 2.0). The block's own static drop is at most 0.56% at the top and
0.19% in a partition (release 2.1: 0.63% and 0.22%). Of the 2% that the
requirements allow at 1.25 times peak power, the block uses 0.93% on its
worse rail (release 2.1: 1.06%) and leaves the rest to the chip's grid up to
the taps.

Clock
-----

``pix_clk`` enters on the west edge on Metal5 and runs on a trunk of twice
minimum width and spacing to the four partition roots. At the slow corner
the clock arrivals at the top's registers and SRAMs, from the pin, spread
from 0.47 to 2.44 ns (0.25 to 1.12 ns at the fast corner), the early port
registers first. The west and east port registers are clocked straight off
the trunk: at the slow corner they lie within 0.034 ns of their own mean
arrival of 1.259 ns, which the port budgets below count from. The block is
signed off with 0.2 ns of setup and 0.05 ns of hold
uncertainty on every clock; in release 4.0 the arrivals spread from 0.44 to
2.51 ns (0.22 to 1.18 ns fast) and the early port registers lie within
0.037 ns of their mean of 1.187 ns (0.600 ns fast, run R24); the chip's jitter and skew at the pin must stay
within them. ``pclk`` enters on the south edge and is asynchronous to
``pix_clk``.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - clock
   * - camera inputs
     - arrive by 2.6 ns after the edge
     - ``pix_clk``
   * - view outputs
     - 3.2 ns before the next edge
     - ``pix_clk``
   * - APB3
     - 9 ns each way
     - ``pclk``
   * - ``scan_in``, ``scan_out``
     - 9 ns each way, shift only
     - 25 MHz shift clock

Resets
------

``pix_rst_n`` and ``presetn`` are asserted asynchronously and released
inside the block through synchronizers. Hold each low for at least 60 ns in
``func`` and 120 ns in the test modes. What each reset does alone is given in
the Whiting-NRFE interface.

Test
----

``test_mode`` and ``scan_en`` are never registered. ``test_mode`` is static
in each mode. In ``shift`` both are 1; in ``capture`` ``test_mode`` is 1 and
``scan_en`` is 0 for the capture pulse, and it arrives 0 to 9 ns after the
test clock at the south pin (releases 3.2 and 4.1 are timed so; earlier
releases held it by case analysis). Both clocks then run at 25 MHz from
their own pins. There are
nine chains, ``scan_in[i]`` to ``scan_out[i]``:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 to 7
     - ``pix_clk``
     - 2,763 to 2,767 in release 3.0 (2,752 to 2,756 in release 2.1), each a share of the top's flops and one
       partition chain of 2,475 flops (release 2.0's partition: 21 fewer in all); release 2.1's six new flops join
       chains 0 and 4, three each
   * - 8
     - ``pclk``
     - 87

Scan patterns per release. Release 3.0's partition adds 21 flops (the
window's write pointer, its group enables and the two edge entries), so its
two chains grow from 2,464 and 2,465 flops to 2,475 each, and each top chain
through a partition grows by 10 or 11. A pattern set made for release 2.1
shifts out of step on release 3.0 and 3.1: these releases need their own
patterns (the project has no pattern generation; ``make check-scan-top``
shifts through every chain at its length). Lengths from the scan checks of
release 2.1 and release 3.0:

.. list-table::
   :header-rows: 1

   * - chain
     - release 2.1
     - release 3.0
   * - 0, 1, 2, 3
     - 2,756, 2,754, 2,753, 2,755
     - 2,767, 2,764, 2,764, 2,765
   * - 4, 5, 6, 7
     - 2,756, 2,754, 2,752, 2,755
     - 2,767, 2,764, 2,763, 2,765
   * - 8
     - 87
     - 87
   * - each partition (two chains)
     - 2,464 and 2,465
     - 2,475 and 2,475

That function at the ports is release 2.1's cycle for cycle (``make
r3-port-compare``) holds in functional mode (``test_mode`` and ``scan_en``
low); in the test modes the chains differ as above.

Configuration
-------------

Settings and tables are loaded over APB during line blanking, and a write of 1
to APPLY makes new settings take effect together at the next line pair of each
view. The register map and the outcome of colliding requests are in the
Whiting-NRFE interface.

From release 2.1, a view's APPLY bit reads 1 until both partitions of the
view have applied the pair, which the top sees 108 pixel cycles after the
pair's first line start. A pair in which a camera's line start is refused
(early) is marked again on the next line, so host software should:

- write a view's shadow registers (its partitions' settings, and its OVERLAP
  field with the other view's field written unchanged) only while that
  view's APPLY bit reads 0, and poll that bit after each write of 1 before
  staging the view's next settings;
- treat a view's APPLY bit at 1 for more than a few line periods as a camera
  of that view that sends no accepted line start: read its partitions'
  refused and line counters, recover the camera or reset the pixel domain
  (which clears the settings), and write the settings again.

From release 3.1 every marked line start restarts the marking, so a pair
whose first start is marked is marked whole, even after a stray start
(design review RV21-1), and APPLY returns to 0 109 cycles after the
window's latest marked line start (for a pair alone, its second start)
rather than after the first. A camera that sends line starts less than 108
cycles apart keeps the window open, and APPLY at 1, for as long as it does
so; its partition refuses and counts those starts, so the recovery above
applies. The host's duty is unchanged, and the latency, line timing and
VIEW_LATENCY do not depend on the window.

Under release 2.0 APPLY returns to 0 64 cycles after the pair's first line
start whether or not both partitions applied, so a refused line start there
leaves the view split without notice. The latency from a left camera's line start to its
view line start is constant for a configuration and can be read in
VIEW_LATENCY.

Spare cells
-----------

Both levels of release 2.0 hold clusters of spare cells: 10 in each partition
and 13 in the top's band and spine, 4 scan flops and 29 gates each, with
their own tie cells. Their placement, mix and the distance that they cover
are in the specification's Spare cells section. Every spare input is tied
through its cluster's tie cells and every output is open, so the spares are
invisible at the block's ports. The spare flops are unclocked, out of reset
and off the scan chains; timing sees them as registers with constant inputs.
Spares are named ``spare_cNN_TYPE_K`` in the netlist and the DEF.

A functional fix of release 2.0 is made in the metal layers: each cell of the
fixed logic is mapped to a free spare of a cluster within reach, the ties of
the spares it uses are cut, and new registers join a clock leaf, the domain's
reset and a scan chain of their own clock as the specification describes.
Such a fix keeps the base layers, and the chip takes only the changed metal
and via layers of the block's GDS again. Release 2.1 is the first such fix:
it uses 101 spares of the top (6 flops among them) and leaves 21 replaced
gates in place with their inputs tied low and outputs open; the partition's
spares are all unused. Every register of the top still lies within the
planned distance of an unused spare of every type. Release 3.1 is the
second: it uses 4 more spare gates of the top (clusters 7 and 9) and moves
one input of 14 of release 2.1's spare gates, with no flop and no retired
cell; 105 of the top's spares are then used, and the spare check after the
fix still finds every register within the planned distance of an unused
spare of every type.

Release 4.0 holds its own spares, all unused: 7 clusters (301 cells) in each
partition and 19 (817 cells) in the top, every register within 450 um and
440 um of a full cluster against the planned 460 um. Within reach of the
APPLY window's registers lie 13 full clusters, room for two fixes the size of
release 1.1's with no NOR2 to spare (52 for 52).

Known limitations
-----------------

- The sign-off IR solver joins no TopMetal2 strap to a TopMetal2 bus at the
  strap's lower end. The top's grid therefore lands each VSS strap end on
  TopMetal1 under its bus as well, through a TopVia2 array, so that the solver
  counts the south strip. The drawn grid is connected either way.
- The partition's ``test_mode`` port is unread: the partition has no reset
  synchronizer or test multiplexer of its own. It is kept for the test
  controller.
- Flat timing across the levels judges the paths that do not touch a port;
  port paths rest on each level's sign-off with its budgets.
- The Liberty models are timing only, one for each mode and corner; release
  1.x's cover ``func`` alone. See Views.
- Power and IR come from a zero-delay simulation, so glitch power is not
  counted.
- Release 2.1's top, which release 3.0 keeps, leaves a pair half applied in
  one case (design review RV21-1): with a view armed, a camera's stray line
  start that its partition refuses opens the pair window, and a real pair
  follows whose second start comes more than 64 cycles after the stray one.
  That pair's output line then has one camera's new half and the other's
  old half, APPLY reads 1 throughout, and the next pair completes the apply.
  The host sees APPLY at 1 for one more line period than usual. Release 3.1
  fixes it in metal on the top; releases 2.1 and 3.0 keep it.
- Release 4.0's partition meets timing with +0.096 ns on the reset's
  recovery from ``pix_rst_n`` (the 2.5 ns port budget, then 28 buffers to the
  far bands; flat timing across the levels gives the same path 1.568 ns).
  Its SRAM ``gain_bank_odd`` is clocked 0.05 ns after its capture registers
  at the sign-off's derated timing; its read has +0.379 ns. One top net, the
  inverted ``test_mode`` to the partitions' reset bypass, reaches a slew of
  2.281 ns against its limit of 2.507 ns; it is static in each mode.
- The "pixel domain in reset" flag sees ``pix_clk`` only until the pixel
  domain has left reset: if ``pix_clk`` stops later, a pixel-domain transfer
  waits until it runs again (the table time-out counts ``pix_clk`` cycles).
  Stop ``pix_clk`` only with ``pix_rst_n`` low.
- In releases up to 3.1 and 4.0 the "pixel domain in reset" flag (STATUS
  bit 1) clears with the pclk half's reset alone, whether ``pix_clk`` has
  run or not. With ``pix_clk`` stopped, bit 1 then reads 0 and a
  pixel-domain request waits until ``pix_clk`` runs.
