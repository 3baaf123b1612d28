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

<img src="doc/images/nrfe_top_4.0_routed.png" alt="nrfe_top of release 4.0, routed" width="280">

## Status

Two releases are current. Release 3.1 (four-tap resampling) is signed off:
its partition is release 3.0's, respun for power, and its top is release
2.1's routed top with the APPLY marking fixed in metal (design review
RV21-1). R19 signed off its partition (build of commit 6ad0008) and R22 its
top (build of 3a18bc9), both with `--record`, and the release run R23 from a
clean checkout of 0a51194 gave SIGNOFF PASS at all nine configurations of
releases 1.0 to 3.1.

Release 4.0 is the two-tap derivative for sorters that accept linear
resampling: the partition at TAPS = 2, both levels hardened again at a
smaller outline, L_P 40 (specification, Release 4.0). R24 signed off both
levels with `--record` on the build of commit ddca060. The release run R25,
`make signoff` with the release bars from a clean checkout of faa821b, gave
SIGNOFF PASS at all eleven configurations of releases 1.0 to 4.0, every
project check passing and failing on its bad input and the released hashes
unchanged, in 230 minutes beside two CI runs (run record R25). Each release's
changes, runs and drop-in notes are in the
[release notes](doc/release_notes.rst).

Open, and not a target:

- Release 4.0: one SRAM (`gain_bank_odd`) is still clocked 0.05 ns after
  its capture registers at the sign-off's derated timing (design review
  RV31-4; its read has +0.379 ns). The partition's worst path is the reset's
  recovery from its pin (+0.096 ns), and its mean clock arrival is 1.661 ns
  against release 2.0's 1.525 ns (PW-4). Run record R24 gives the figures.
- Release 3.1: the partition's clock reaches its port registers about
  0.28 ns later than release 2.0's (R19); the fix puts three gate levels in
  front of the window's count registers (+1.012 ns, release 2.1: +1.971 ns).
- A camera that sends line starts less than 108 cycles apart (107 in
  release 4.0) keeps its view's window open and APPLY at 1 meanwhile.
- Control-logic mutant draws stay near their bar, their survivors shown
  unobservable at the ports. Flat timing judges the paths off the ports.
  Power comes from a zero-delay simulation, so glitch power is not counted.

## Targets and results

Release 3.1's partition figures come from R19 (commit 6ad0008) and its top
figures from R22 (commit 3a18bc9); release 4.0's from R24 (commit ddca060).
R03 ran the flow scripts of commit 05dfb02. A slash separates the partition
from the top (or the block, for power).

| target | limit | release 3.1 | release 4.0 (R24) |
|---|---|---|---|
| peak power, typical corner | 3.1: 88.5 / 386.0 mW; 4.0: 77.0 / 340.0 mW | 84.1 / 368.3 mW (R19, R22) | 72.6 / 322.5 mW |
| setup, hold slack (slow, fast corner, 5% OCV) | >= 0 | +0.232, +0.050 / +0.801, +0.072 ns | +0.096, +0.066 / +0.456, +0.058 ns |
| flat timing across the levels | >= 0 | +0.231 setup, +0.050 hold ns (R22) | +0.379, +0.058 ns |
| static IR drop at peak, typical | 0.6% / 1.0% | 0.19% / 0.56% worst | 0.21% / 0.44% worst |
| IR drop of both levels at 1.25 x peak | 2.0% | 0.851% VDD, 0.927% VSS (R22) | 0.764% VDD, 0.807% VSS |
| current density at peak (fast corner) | 38.5% of the LEF DC limit | 42.0% / 65.7% of the allowance | 41.4% / 54.9% of the allowance |
| clock trunk width, TopMetal2 spacing | >= 2 x minimum, >= 5 um | pass (R22) | pass |
| stitched line interval, `sustained` | <= 1,024 cycles | 1,024 (R22) | 1,024 |
| gain read to write-back, `sustained` | <= 10 cycles | 9 (R19) | 9 |
| partition latency L_P | 3.1: 41; 4.0: 40 | 41 (R19) | 40 |
| early port registers about their mean | <= 0.300 ns | 0.034 slow, 0.012 fast ns (R22) | 0.037, 0.016 ns |
| DRC (no waiver), LVS, router violations | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 |
| coverage, lines and branches | 90% | 98.9%, 98.7% / 99.3%, 99.2% | 98.9%, 98.7% / 99.3%, 99.2% |
| mutants caught, all and control logic | 26 of 30, 14 of 20 | 30, 16 / 28, 18 | 30, 16 / 29, 18 |
| scan shift and capture, every chain | pass | 2 chains of 2,475 / 9 chains | 2 chains of 2,131 / 9 chains |
| synthesized cells (ceiling) | 54,000 / 36,000 | 24,334 / 7,926 | 17,126 / 7,969 |
| outline | 3.x: 1,371,700 / 6,583,600 um2; 4.0: 1,214,600 / 5,902,400 um2 | 1,080.00 x 1,270.08 / 2,250.24 x 2,925.72 um | 1,020.00 x 1,190.70 / 2,130.24 x 2,770.74 um |
| utilization at the floorplan | 62% | 62.5% (R19) | 60.8% |
| die aspect, height over width | 1.3 | 1.3002 (R03) | 1.3007 |

## Commands

| command | what it does |
|---|---|
| `make ci` | the CI test, called by `.ci/run`: function sign-off of release 4.0's levels, each release's new bench cases on the release before it, the layout of releases 2.0 to 4.0 through routing with checks, equivalence and early sign-off |
| `make signoff` | every release from a clean checkout to GDS, the sign-off of all eleven configurations, the released builds' SHA-256, equivalence and each release's own checks |
| `make r4-gds`, `make r31-gds` | release 4.0's levels, or release 3.1's fix in metal, to GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and sign-off tables of release 3.1 in `build/handoff/3.1/`; `TOP_RELEASE=4.0` gives release 4.0's in `build/handoff/4.0/` |

`make ci` is kept near 30 minutes by running release 4.0's layout beside its
function checks and leaving the released 1.x layouts and the function checks
of earlier configurations to `make signoff`. A clean-clone run of `.ci/run`
took 34 minutes at 2734007 and 38 at 4e4a822, both beside the release run
R25 on the same cores.
`make signoff` runs the sign-offs in two lanes of seven threads (R25: 230
minutes, 93 of them for the eleven sign-offs). The project needs the `signoff` command installed,
and only its SIGNOFF PASS signs the design off. Every result is rebuilt in
`build/` from the committed files.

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
