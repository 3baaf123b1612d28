R14 Release 2.0: spare cells in both levels
===========================================

Release 2.0 places and routes both levels of release 1.1 again with spare
cells, in release 1.1's outline and pins. This record covers the plan's
review, the spare stage, the layout and run R14: ``signoff run`` with
``--record`` of ``signoff/nrfe_camera_r2.toml`` and ``signoff/nrfe_top_r2.toml``
on the 2.0 build of commit e44507a in the working tree, followed by every
project check of release 2.0 (``make TOP_RELEASE=2.0 SIGNOFF_RUN=R14`` with
``power-fast``, the scan, reset and flat timing checks, ``power-checks``,
``worst-paths``, ``signoff-tables``, the floorplan and spare checks and
``spare-distance``). Both final DEFs of that build have the same SHA-256 as
those that ``.ci/run`` built from a clean clone of e44507a (b41bd24c... for
the partition, 721fd494... for the top). The two sign-offs took about 26
minutes together at 8 cores, beside other runs.

.. code-block:: text

   SIGNOFF PASS nrfe_camera_r2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS nrfe_top_r2: 31 passed; not applicable: rebuilt, faults, record
   scan: 4 rounds of a 2529-cycle load, a capture and an unload; 2 of 2 chains pass   (partition, 40 spare flops off the chains)
   scan: 4 rounds of a 2819-cycle load, a capture and an unload; 9 of 9 chains pass   (top, 212 spare flops off the chains)
   xcheck: PASS, 6 control outputs known on every cycle after reset
   flat: PASS, no negative slack off the ports in 6 sessions
   ok    every rail within its share and 2.0 % in all at 1.25 times peak power
   ok    early port registers within 0.300 ns of their mean at slow, fast
   build/nrfe_top_r2/final/nrfe_top.def: PASS      (spare check)
   Derived distance D = 460 um (solved 469.6 um, rounded down to 10 um)

Plan and review
---------------

The first plan (two-row clusters of 4 flops and 19 gates, *D* = 400 um typed
into the settings, a group demand at the centroid of the configuration
registers) was read against the design before sign-off. The reading found
nine faults, SP-1 to SP-9 in the design review; the top's spare stage could
not place a cluster in the spine and stopped with 222 registers out of reach.
The plan now has four-row clusters with delay cells and the netlists' common
gates, reach measured along wire paths round SRAMs and partitions, seven
clusters within reach of every register of release 1.1's fix, and *D* derived
by ``make spare-distance``. The first derivation gave 370 um for two-row
partition clusters, whose local nets are longer; with four rows both levels
give 460 um.

Spare stage
-----------

.. code-block:: text

   spare_sites: 7963 free sites, 10 clusters cover 4929 registers, 0 more for groups, worst wire distance 440.0 um
   spare_sites: group u_top_config.g_window* g_camera_pipe*.u_camera_pipe.partition_apply: 32 registers, 7 clusters within reach of all, 7 needed
   spare_sites: 2972 free sites, 9 clusters cover 2416 registers, 4 more for groups, worst wire distance 440.0 um

=========  ========  ===========  ==========  ===================================  ===================================
level      clusters  spare cells  area (um2)  utilization at the floorplan        at placement
=========  ========  ===========  ==========  ===================================  ===================================
partition  10        430          6,096.4     61.81% without, 62.57% with spares   65.13% without, 65.88% with spares
top        13        559          7,925.3     42.25% without, 43.88% with spares   45.65% without, 47.27% with spares
=========  ========  ===========  ==========  ===================================  ===================================

The spare check on the final DEFs found every cluster full, every input tied
and every output open; the worst wire distance from a register to a full
cluster is 440 um at both levels against the planned 460 um (worst Manhattan
423.5 um at the top). It failed as it should with one spare removed and with
one cluster moved onto another, at both levels.

Layout
------

Partition and top ran through the flows of release 1.x, with the spare stage
between placement and the clock tree, the top's pins sourced from release
1.1's routed DEF (``flow/nrfe_top/pins_1.x.tcl``), and the partition of 2.0
under the top. The first complete top failed its flow gate with two Metal2
spacing markers beside the central branch buffers of the clock trunk:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:net107 net:clk_branch_u_camera0_out
     bbox = (1112.3600, 1454.1850) - (1112.5400, 1454.2600) on Layer Metal2

The repair stage's widening rounds routed the two nets again six times, and
each time the router also rerouted the trunk pieces at the buffer pins and
tapered them again. The top of release 2.0 now has a route ECO stage after
repair (``flow/nrfe_top/drc_eco.tcl``), which holds the trunk's wiring fixed
and routes only the crowded nets again: 0 markers, setup unchanged.

Release 1.1 and release 2.0
---------------------------

Sign-off slack in ns, 1.1 from run R13, 2.0 from R14:

.. code-block:: text

   partition
   mode     corner  setup 1.1  setup 2.0  hold 1.1  hold 2.0
   func     slow       +0.263     +0.246    +0.153    +0.222
   func     typ        +1.712     +1.890    +0.089    +0.129
   func     fast       +2.404     +2.540    +0.053    +0.048
   shift    slow      +28.726    +28.593    +0.153    +0.222
   shift    typ       +29.561    +29.468    +0.089    +0.129
   shift    fast      +30.031    +29.956    +0.053    +0.048
   capture  slow      +28.726    +28.593    +0.153    +0.222
   capture  typ       +29.561    +29.468    +0.089    +0.129
   capture  fast      +30.031    +29.956    +0.053    +0.048

   top
   mode     corner  setup 1.1  setup 2.0  hold 1.1  hold 2.0
   func     slow       +0.619     +0.814    +0.243    +0.224
   func     typ        +1.889     +1.884    +0.136    +0.134
   func     fast       +2.322     +2.319    +0.069    +0.072
   shift    slow      +26.624    +26.463    +0.243    +0.224
   shift    typ       +28.312    +28.180    +0.136    +0.134
   shift    fast      +29.237    +29.164    +0.069    +0.072
   capture  slow      +26.624    +26.463    +0.243    +0.224
   capture  typ      +28.312    +28.180    +0.136    +0.134
   capture  fast      +29.237    +29.164    +0.069    +0.072

==========================================================  =============  =============
figure                                                      1.1            2.0
==========================================================  =============  =============
power, typical corner, partition / top (mW)                 105.9 / 454.5  105.6 / 454.1
power, fast corner, partition / top (mW)                    131.9 / 565.5  131.5 / 565.0
static drop, worse rail, partition / top (%)                0.22 / 0.76    0.22 / 0.63
drop of both levels at 1.25 x peak, VDD / VSS (%)           0.922 / 1.219  0.893 / 1.059
current density, worst of the allowance, partition / top    55.0 / 69.1    53.6 / 73.7
placed cells, partition / top                               29,688 / 12,887  30,108 / 13,049
==========================================================  =============  =============

The top's worst current density rose from 69.1% to 73.7% of the allowance,
on the VSS Metal1 rail at the fast corner, where the spare clusters and the
cells they pushed aside sit in the rows between the straps; it stays within
the allowance.

Released builds
---------------

Before release 2.0's flow changed any script that release 1.0 or 1.1 uses, a
clean clone of a07ded5 built both releases at the pinned thread counts and
gave the SHA-256 in runs/release_hashes.txt, equal to those of the builds of
run R13. After the top's floorplan took a pin-placement switch and the ECO
script kept don't-touch cells flagged, a clean clone of 1a7ed92 built them
again and ``make release-hashes`` passed (every DEF and GDS as recorded).
The route ECO switch of the top's finishing stage came later and is checked
by the release run.

What failed or was not run
--------------------------

- The top's mutant draw with seed 2 stays at 25 of 30 against the bar of 26:
  its five survivors change no output (testbench notes). R14's bench, with
  the new ``delays`` run and cases, passed on the RTL and on the netlists
  (gatesim, 22 of 22 items at both levels); the draws with seeds 2 and 3 are
  not part of a sign-off run.
- The first record run of this release, a ``make signoff --record`` from a
  clean clone of 194715c, was stopped after the partition's sign-off when
  the top's routing markers were found; the second, of e44507a, was stopped
  to save time for the release run.
- No functional fix has been made with the spares.
