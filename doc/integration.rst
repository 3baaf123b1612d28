Integration notes
=================

``nrfe_top`` is handed over as a hard block. The four ``nrfe_camera``
partitions are merged into its GDS, and the block has no pads. ``make
handoff`` builds every view below into ``build/handoff/1.1/`` from a
checkout, running the layout, the ECO and the sign-off power and IR runs that
are missing. The figures on this page come from run R10 (release 1.0) unless
a line names another run; run R12 gave release 1.1 the same figures within
0.1 mW, 0.001 percentage points of drop and 0.1 points of current density.

Release 1.1 changes only the APPLY pair window (see the specification's Apply
paragraph). It is a functional ECO on the routed top of release 1.0: the
ports, pins, pin order, outline and the place of every 1.0 cell are kept, and
the partition and its views are unchanged. New cells took free sites, so the
base layers differ from 1.0 and the GDS must be taken again. ``make handoff
TOP_RELEASE=1.0`` still builds the views of release 1.0, into
``build/handoff/1.0/``.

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

The Liberty models describe the ``func`` mode only: the scan ports are in
them, but the test modes are not timed there, and shift and capture are
judged in the block's own sign-off. They carry no power tables; peak power is
given below. Paths from register to register inside the block are not in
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
reach all twelve. Currents are those of the sign-off IR runs at peak power.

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
     - 59.0
     - 67.1
     - 66.8
     - 75.9
   * - VDD
     - 1,117.50
     - 51.4
     - 63.5
     - 58.2
     - 71.8
   * - VDD
     - 1,867.50
     - 65.2
     - 72.4
     - 73.8
     - 81.9
   * - VSS
     - 412.50
     - 58.5
     - 81.5
     - 66.2
     - 92.2
   * - VSS
     - 1,162.50
     - 48.9
     - 69.9
     - 55.3
     - 79.0
   * - VSS
     - 1,912.50
     - 50.8
     - 69.1
     - 57.4
     - 78.2

Peak power is 454.4 mW at the typical corner and 565.4 mW at the fast corner
(1.32 V), with all four cameras at full rate on random texture and every gain
updating. The block's own static drop is at most 0.76% at the top and
0.22% in a partition. Of the 2% that the requirements allow at 1.25 times
peak power, the block uses 1.22% on its worse rail and leaves the rest to
the chip's grid up to the taps.

Clock
-----

``pix_clk`` enters on the west edge on Metal5 and runs on a trunk of twice
minimum width and spacing to the four partition roots. The mean clock arrival
at the top's registers, from the pin, is 2.18 ns at the slow corner and
1.01 ns at the fast corner; at the slow corner the arrivals spread from 0.49
to 2.60 ns, the early port registers first. The west and east port registers
are clocked straight off the trunk: at the slow corner they lie within
0.040 ns of their own mean arrival of 1.298 ns, which the port budgets below
count from. The block is signed off with 0.2 ns of setup and 0.05 ns of hold
uncertainty on every clock; the chip's jitter and skew at the pin must stay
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

``test_mode`` and ``scan_en`` are static in each mode and are never
registered. In ``shift`` both are 1; in ``capture`` ``test_mode`` is 1 and
``scan_en`` 0. Both clocks then run at 25 MHz from their own pins. There are
nine chains, ``scan_in[i]`` to ``scan_out[i]``:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 to 7
     - ``pix_clk``
     - 2,751 to 2,753, each a share of the top's flops and one partition chain
   * - 8
     - ``pclk``
     - 87

Configuration
-------------

Settings and tables are loaded over APB during line blanking, and a write of 1
to APPLY makes new settings take effect together at the next line pair of each
view. The register map and the outcome of colliding requests are in the
Whiting-NRFE interface. The latency from a left camera's line start to its
view line start is constant for a configuration and can be read in
VIEW_LATENCY.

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
- The Liberty models are timing only, for ``func``; see Views.
- Power and IR come from a zero-delay simulation, so glitch power is not
  counted.
