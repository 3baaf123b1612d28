R08 Peak load on random texture, corner of the currents, worst paths
====================================================================

R07 signed off both levels, but on a power window that did not stand for the
peak load, with a current-density table that named no corner and with no
record of what limited the slack. R08 rebuilt both levels after each change
below and ran the whole sign-off of each level once more (9 cores each), the
power and IR runs again at the fast corner, and timing alone after the last
layout change.

Power window
------------

The sustained run's window lay on a plate line with 2 counts of noise. Every
corrected pixel landed near its target, so the line buffers, the resampler's
window and taps, the stitchers and the view ports hardly toggled. The bench
now runs six random lines after the plate phase, every color of every pixel
uniform over 0 to 4,095 with every gain updating, and the window is the 512
input cycles of the fifth. The toggle rates below are the mean toggles per
cycle of each unit's register outputs in the window, from the activity of the
sign-off power runs (``scripts/toggle_rate.py``).

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - R07 plate window
     - R08 random window
   * - partition ``u_resampler``
     - 2,934
     - 0.251
     - 0.431
   * - partition ``u_line_delay``
     - 344
     - 0.166
     - 0.338
   * - partition, every register
     - 4,929
     - 0.259
     - 0.386
   * - top ``u_stitcher_a``, ``u_stitcher_b``
     - 703 each
     - 0.076, 0.064
     - 0.211, 0.215
   * - top, every register
     - 2,402
     - 0.125
     - 0.215

Power at the typical corner rose from 97.1 to 105.9 mW a partition and from
415.1 to 454.3 mW for the block. The partition's share rose less than the
activity, because the SRAMs and the clock tree draw about the same on either
texture.

Corner of the currents
----------------------

Sign-off power runs at the typical corner. Supply current is highest at the
highest supply, so power and IR now run again at the fast corner (1.32 V)
with ``make power-fast``, and the current-density table is written for both
corners and states its corner. The partition drew 131.9 mW there, 99.9 mA
against 88.2 mA at the typical corner.

The first fast-corner run of the top gave 37.9 mW, because it had left the
partitions out::

   note: the power of nrfe_camera is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Sign-off counts a hardened block at the power of a run that read the block's
GDS, and a power and IR run alone reads no GDS. The partition's power runs now
take LVS along. The figures of both corners come from R10.

Worst paths
-----------

The worst setup endpoints of R07's partition were these (sign-off, func, slow
corner):

.. code-block:: text

   +0.050  u_resampler.tap_position[0][1]/Q  -> u_resampler.tap[0].u_select.candidate[0][16]/D
           11 stages, five of them inv_1 and buf_1 rebuffers on 40 to 116 fF, 0.53 to 0.81 ns each
   +0.054  u_camera_config.request_addr[2]/Q -> u_camera_config.cfg_rdata[16]/D
           14 stages, inv_2 driving 283 fF and 255 fF (0.60 and 0.64 ns)
   +0.212  u_resampler.resample_map.u_macro/A_DOUT[18] -> u_resampler.map_word[18]/D
           SRAM read 5.47 ns, then 352 fF of wire to a register placed 660 um away

Both of the first two are select nets of wide multiplexers: the resampler's
tap select and the configuration read-back. Repair stopped at zero slack with
them on chains of small inverters. The third is the one map SRAM output whose
register the placer had pulled toward its loads in the resampler. Repair now
keeps 0.2 ns of setup in hand at every stage of both levels, and every
register loaded straight from an SRAM output, through a buffer or not, is
placed at its pin after global placement (256 registers in the partition).
A register stage in the configuration read-back was not needed.

The top's chains are stitched by location, and with the new placement two of
them began at a partition's scan input. The partition's ``scan_in`` then hung
straight off an asynchronous ``scan_in`` port, and crossings failed in func
mode::

   fail unlisted/func: 2 crossings with no [[crossing]] entry: scan_in[7] (asynchronous) to u_camera3.scan_in[1] (pix_clk)

Every chain now starts on a top flop. Timing and crossings were run again on
that layout.

.. list-table::
   :header-rows: 1

   * - figure
     - R07
     - R08
   * - partition setup, func, slow corner (ns)
     - +0.050
     - +0.263
   * - partition hold, func, fast corner (ns)
     - +0.039
     - +0.053
   * - top setup (ns)
     - +0.288
     - +0.687
   * - top hold (ns)
     - +0.035
     - +0.072
   * - partition power, typical corner (mW)
     - 97.1
     - 105.9
   * - block power, typical corner (mW)
     - 415.1
     - 454.3
   * - partition IR drop, VDD / VSS (%)
     - 0.20 / 0.20
     - 0.20 / 0.21
   * - top IR drop, VDD / VSS (%)
     - 0.55 / 0.65
     - 0.52 / 0.69
   * - worst current density, partition, typical corner (% of allowance)
     - 44.6
     - 52.0
   * - worst current density, top, typical corner (% of allowance)
     - 75.3 (VDD Metal1)
     - 61.7 (VSS Metal1)

The top's figures of power, IR and current density are those of the layout
before the scan change; R10 gives those of the final layout. The top band's
worst rail moved with the clock root's buffers and fell to 61.7%, so the grid
needed no change.

What R08 left unchecked: the record check failed at both levels, since every
main figure moved, and the top's levels check failed with it. R10 renews the
record.
