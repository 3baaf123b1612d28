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

<img src="doc/images/nrfe_top_placed.png" alt="nrfe_top, placed" width="360">

## Status

Signed off. Run R07, one `make signoff` from a clean checkout of commit
7f161fa, rebuilt both levels to GDS, gave SIGNOFF PASS at the partition (29
checks) and the top (31 checks), and every project check passed. The check of
the early port registers was added after that commit and passes on the same
layout (R06). RTL is frozen at the outline below.

## Targets and results

| target | limit | partition | top | run |
|---|---|---|---|---|
| setup slack, pix_clk 6.45 ns, slow corner, 5% OCV, 0.2 ns uncertainty | >= 0 | +0.050 ns | +0.288 ns | R06 sign-off |
| hold slack, fast corner, 0.05 ns uncertainty | >= 0 | +0.039 ns | +0.035 ns | R06 sign-off |
| flat timing across the levels, every mode, slow and fast | >= 0 | | setup +0.049 ns, hold +0.034 ns | R06 own check |
| static IR drop at peak power | 0.6% / 1.0% | 0.20% VDD, 0.20% VSS | 0.55% VDD, 0.65% VSS | R06 sign-off |
| IR drop of both levels at 1.25 x peak power | 2.0% | | 0.94% VDD, 1.06% VSS | R06 own check |
| supply current density, every wire and via, at peak | 38.5% of the LEF DC limit | 44.6% of the allowance (Metal1 rails) | 75.3% of the allowance (Metal1 rails in the band) | R06 own check |
| clock trunk width, pin to partition roots and first buffers | >= 2 x minimum | pass | pass | R06 own check |
| TopMetal2 spacing where wider than 5 um over 50 um (TM2.bR) | >= 5 um | no TopMetal2 | 5.000 um closest | R06 own check |
| stitched line interval, sustained run | <= 1,024 cycles | | 1,024 | bench `sustained` |
| gain read to write-back | <= 10 cycles | 9 | | bench `sustained` |
| cells (synthesized, ceiling) | 54,000 / 36,000 | 23,945 | 7,870 | R01 |
| partition utilization at the floorplan | 62% | 61.8% | | R03 |
| die aspect, height over width | 1.3 | | 1.3002 | R03 |
| DRC (no waiver), LVS, router violations | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | R06 sign-off |
| coverage, lines and branches | 90% | 98.8%, 98.6% | 99.2%, 99.1% | R06 sign-off |
| scan shift and capture through every chain | pass | 2 chains | 9 chains | R06 own check |
| early port registers about their own mean | <= 0.300 ns | | 0.060 ns slow, 0.034 ns fast | R06 own check |

Power in the workload window of the sustained run (the 512 active cycles of a
line with all four cameras aligned, typical corner) is 97.1 mW a partition and
415.1 mW for the block. The EM figures are shares of the 38.5% allowance: the
worst rails carry 17% (partition) and 29% (top) of the LEF limit.

## Layout

| outline | width um | height um |
|---|---|---|
| partition `nrfe_camera` (x4) | 1,080.00 | 1,270.08 |
| die `nrfe_top` | 2,250.24 | 2,925.72 |

The outline is derived in the floorplan scripts from the synthesized cell area
at 62% partition utilization and a die 1.3 times as tall as wide (run R03). It
is fixed at RTL freeze, commit 05dfb02; later RTL changes need a reason from a
report, a review finding or a failing test. The resampler is built with four
taps, which comes nearest the partition's size estimate (run R01).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks, which `.ci/run` calls: sign-off of lock, design, bench, coverage and mutants at both levels; both levels through routing at full size; the flow gates, floorplan checks, equivalence of the final netlists and the early sign-off |
| `make top-final` | synthesis and layout of the partition, its views, then the top |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make signoff` | both levels from a clean checkout to GDS, the full sign-off of each, and the project's own checks |

`build/` is a scratch folder; every result is rebuilt from the committed
files. The project needs the `signoff` sign-off command, the open-source tools
of the machine (OpenROAD, KLayout, Verilator) and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which gives their versions and the step each runs.

## Documents

- [Specification](doc/specification.rst): the plan with its arithmetic, schedules, floorplan, clocking and budgets
- [Interface](doc/interface.rst): ports, registers and the outcome where requests meet
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each
- [Integration notes](doc/integration.rst)
- [Runs](runs/runs.rst): the run table and a record of each run that decided something
- [Testbench](tb/README.rst)
