R18 Release 3.0: where release 2.0's partition spends its power
==============================================================

Release 3.0 starts from the power of release 2.0's partition at the typical
corner on the sign-off workload. We read the per-instance table of the
sign-off's power check on ``nrfe_camera_r2``, as ``make power-fast`` ran it
on the build of commit 030b423 (105.61 mW, as R14 and R17 gave), with ``make
power-breakdown``
(scripts/power_breakdown.py), which splits it by unit and by class. Named
cells go to the unit that their name gives. Unnamed cells (the clock tree,
repair buffers, most synthesized logic) are split by connectivity in the
final DEF: clock-tree cells over the clock pins below them, other cells over
the registers, gates, macros and ports that their fan-out reaches first.
The clock-pin share of each flop is an estimate from the typical Liberty's
clock-pin energy and the clock activity of the same run. Both tables add up
to the report's total.

.. code-block:: text

   unit                    clock tree  clock pins  flop data   SRAM  combinational   total      %
   u_camera_config               0.67        1.06       0.19   0.00           0.22    2.15    2.0
   u_camera_input                0.44        0.53       0.53   0.00           0.35    1.85    1.8
   u_correction                  1.84        2.95       3.19  15.39           2.63   26.00   24.6
   u_gain_update                 1.47        2.61       2.79   0.00           2.27    9.14    8.7
   u_line_delay                  1.04        1.73       1.61  14.75           0.94   20.08   19.0
   u_resampler                   7.24       14.01      16.93   0.92           6.84   45.93   43.5
   resampler window flops        4.06        8.16      10.37   0.00           0.00   22.58   21.4
   resampler tap selects         1.65        2.84       3.41   0.00           3.08   10.98   10.4
   resampler weighted sum        1.11        2.33       2.60   0.00           3.22    9.26    8.8
   resampler map SRAM            0.01        0.00       0.00   0.92           0.07    0.99    0.9
   resampler rest                0.41        0.69       0.56   0.00           0.47    2.12    2.0
   ports and top level           0.08        0.16       0.15   0.00           0.06    0.46    0.4
   total                        12.79       23.06      25.39  31.06          13.32  105.61  100.0

   class          internal  switching  leakage   total     %
   clock tree         5.92       6.87     0.00   12.79  12.1
   clock pins        23.06       0.00     0.00   23.06  21.8
   flop data         19.81       5.58     0.00   25.39  24.0
   SRAM              31.02       0.04     0.00   31.06  29.4
   combinational      4.44       8.87     0.00   13.32  12.6
   total             84.25      21.35     0.01  105.61 100.0

The resampler takes 43.5% of the partition. Its 1,692 window flops take
18.52 mW (15.94 mW internal, 2.58 mW switching, about 8.16 mW of it their
clock pins), and the 255 clock-tree cells that drive them alone another
4.00 mW. The tap selects' 576 registers take 6.25 mW with their clock pins;
the 6,733 cells of their first mux level only 2.41 mW. The five SRAMs take
31.06 mW at the rate that the function needs.

These lines set the plan of release 3.0 (specification, Power recovery in
release 3.0): the window written in place, its write bus gated by group,
and the tap selects' candidates clocked by group. A reading of the plan
against the design (design review PW-1 to PW-8) measured the savings per
line on this layout with the activity that release 3.0 would give.

Not run: nothing was simulated or laid out for this record; it reads one
sign-off run. The clock-pin split is an estimate, and the attribution of
unnamed logic by fan-out is a rule, not a measurement.
