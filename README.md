# Whiting-NRFE

Whiting-NRFE is the normalization and registration front end of a bulk
optical sorter's vision ASIC, in IHP SG13G2 at a 155 MHz pixel clock. Four
512-pixel trilinear RGB line cameras feed it. Each is served by a hardened
partition, `nrfe_camera`, placed four times, which corrects dark offset and
gain per pixel, learns the gain of background-plate pixels, aligns the color
lines and the two faces by whole-line delays and resamples each line onto the
registered grid. The top, `nrfe_top`, stitches the two cameras of each view
into one line, sends it east to the classifier, and takes its settings and
tables over APB3.

<img src="doc/images/nrfe_top_2.1_routed.png" alt="nrfe_top, routed (release 2.1's top, kept by 3.0 and 3.1)" width="280">

## Status

Release 3.1 is current and signed off. Its partition is release 3.0's,
respun for power, and its top is release 2.1's routed top with the APPLY
marking fixed in metal (design review RV21-1). R19 signed off the
partition (build of commit 6ad0008) and R22 the top (build of 3a18bc9),
both with `--record`. The release run R23, `make signoff` with the release
bars from a clean checkout of commit 0a51194, gave SIGNOFF PASS at all nine
configurations of releases 1.0 to 3.1, and its build of release 3.1 equals
R22's by SHA-256. Each release's changes, runs and drop-in notes are in the
[release notes](doc/release_notes.rst).

Release 4.0, the two-tap derivative (partition TAPS = 2, both levels
hardened again at a smaller outline), is in progress.

Open, and not a target:

- The partition's clock reaches its port registers about 0.28 ns later at
  the slow corner than release 2.0's, against the plan's target of release
  2.0's arrival. The top's sign-off with these views passes (R19).
- A camera that sends line starts less than 108 cycles apart keeps its
  view's window open and APPLY at 1 while it does so (specification, Apply).
- The fix puts three gate levels more in front of the window's count
  registers (setup +1.012 ns at the slow corner, release 2.1: +1.971 ns).
- Control-logic mutant draws stay near their bar, their survivors shown
  unobservable at the ports. Flat timing judges the paths off the ports.
  Power comes from a zero-delay simulation, so glitch power is not counted.

## Targets and results

Partition figures come from R19 (commit 6ad0008) and top figures from R22
(commit 3a18bc9). R03 ran the flow scripts of commit 05dfb02. Release 4.0's
columns wait for its runs.

| target | limit | 3.1 partition | 3.1 top | run | 4.0 partition | 4.0 top | run |
|---|---|---|---|---|---|---|---|
| peak power, typical corner | 88.5 / 386.0 mW | 84.1 mW | 368.3 mW (block) | R19, R22 | pending | pending | pending |
| setup, hold slack (slow, fast corner, 5% OCV) | >= 0 | +0.232, +0.050 ns | +0.801, +0.072 ns | R19, R22 | pending | pending | pending |
| flat timing across the levels | >= 0 | | +0.231 ns setup, +0.050 ns hold | R22 | pending | pending | pending |
| static IR drop at peak, typical | 0.6% / 1.0% | 0.19% VDD, 0.18% VSS | 0.56% worst | R19, R22 | pending | pending | pending |
| IR drop of both levels at 1.25 x peak | 2.0% | | 0.851% VDD, 0.927% VSS | R22 | pending | pending | pending |
| current density at peak (VDD Metal1, fast) | 38.5% of the LEF DC limit | 42.0% of the allowance | 65.7% of the allowance | R19, R22 | pending | pending | pending |
| clock trunk width | >= 2 x minimum | pass | pass | R22 | pending | pending | pending |
| TopMetal2 spacing (TM2.bR) | >= 5 um | no TopMetal2 | pass | R22 | pending | pending | pending |
| stitched line interval, `sustained` | <= 1,024 cycles | | 1,024 | R22 | pending | pending | pending |
| gain read to write-back, `sustained` | <= 10 cycles | 9 | | R19 | pending | pending | pending |
| partition latency L_P | 41 | 41 | | R19 | pending | pending | pending |
| early port registers about their mean | <= 0.300 ns | | 0.034 ns slow, 0.012 ns fast | R22 | pending | pending | pending |
| DRC (no waiver), LVS, router violations | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | R19, R22 | pending | pending | pending |
| coverage, lines and branches | 90% | 98.9%, 98.7% | 99.3%, 99.2% | R19, R22 | pending | pending | pending |
| mutants caught, all and control logic | 26 of 30, 14 of 20 | 30, 16 | 28, 18 | R19, R22 | pending | pending | pending |
| scan shift and capture, every chain | pass | 2 chains of 2,475 | 9 chains | R19, R22 | pending | pending | pending |
| synthesized cells (ceiling) | 54,000 / 36,000 | 24,334 | 7,926 | R19, R22 | pending | pending | pending |
| outline, goal at RTL freeze | 1,371,700 / 6,583,600 um2 | 1,080.00 x 1,270.08 um | 2,250.24 x 2,925.72 um | R19 | pending | pending | pending |
| utilization at the floorplan | 62% | 62.5% | | R19 | pending | pending | pending |
| die aspect, height over width | 1.3 | | 1.3002 | R03 | pending | pending | pending |

## Commands

| command | what it does |
|---|---|
| `make ci` | the CI test, called by `.ci/run`: function sign-off of release 3.0's partition and 3.1's top, each fix's new bench cases on the release before it, the layout of releases 2.0 to 3.1 through routing with checks, equivalence and early sign-off |
| `make signoff` | every release from a clean checkout to GDS, the sign-off of all nine configurations, the released builds' SHA-256, equivalence and each release's own checks |
| `make r31-gds` | release 3.1's fix in metal and the block GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and sign-off tables of release 3.1 in `build/handoff/3.1/` |

`make ci` is kept near 30 minutes by leaving the released 1.x layouts and
the function checks of earlier configurations to `make signoff`. A
clean-clone run of `.ci/run` took 27 minutes at 3a18bc9, and `make signoff`
took 184 minutes on 8 cores in run R23. The project needs the `signoff`
command installed, and only its SIGNOFF PASS signs the design off. Every
result is rebuilt in `build/` from the committed files.

## Tools

The synthesis, layout, simulation and equivalence tools, their versions and
the step each runs are in [tools/README.rst](tools/README.rst). OpenROAD,
KLayout and Verilator, the machine's open-source tools, do the rest.

## Documents

- [Specification](doc/specification.rst): the plan with its arithmetic, schedules, floorplan, clocking and budgets
- [Interface](doc/interface.rst): ports, registers and the outcome where requests meet
- [Integration notes](doc/integration.rst): views, pins, supply taps, clock, budgets, resets, test and known limitations
- [Sign-off tables](doc/signoff_tables.rst): current density, IR drop, clock trunk and TopMetal2 spacing of release 3.1, both corners (R23)
- [Design review](doc/design_review.rst): findings with the test or run that covers each
- [Release notes](doc/release_notes.rst): each release's changes, runs, pictures and open points
- [Runs](runs/runs.rst): run table, run records and worst paths
- [Testbench](tb/README.rst): as released in 1.0, later runs added by patches in eco/
