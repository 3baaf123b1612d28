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

<img src="doc/images/nrfe_top_1.1_routed.png" alt="nrfe_top release 1.1, routed" width="320">

## Status

Release 1.1, signed off by run R12, one `make signoff` from a clean checkout
of commit e36405f (52 minutes), which rebuilt every level to GDS, the ECO
included, and gave SIGNOFF PASS at the partition (29 checks), the top of
release 1.0 (30 checks) and the top of release 1.1 (31 checks), goals
included; every project check passed for both releases. Nothing is pending
in signoff/ or tb/.

```
SIGNOFF PASS nrfe_camera: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS nrfe_top: 30 passed; not applicable: frozen, rebuilt, faults, record
SIGNOFF PASS nrfe_top_eco: 31 passed; not applicable: rebuilt, faults, record
```

The release run R13, `make signoff` with the release bars from a clean
checkout of the release commit 8458bf7 (43 minutes), gave the same figures,
and every project check passed again for both releases:

```
SIGNOFF PASS nrfe_camera: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS nrfe_top: 31 passed; not applicable: frozen, rebuilt, faults
SIGNOFF PASS nrfe_top_eco: 32 passed; not applicable: rebuilt, faults
```

Release 1.1 fixes one functional fault of release 1.0 (design review RV1-1):
an APPLY write that crossed to the pixel side between the two line starts of
a view's camera pair applied to one camera only. The pair window now opens
only at the first line start of a pair, so such a write waits for the next
pair and both cameras and the overlap change on the same output line. The
fix is a functional ECO on the routed top of release 1.0, built by `make
eco-final`: 92 cells added, 16 removed, none moved or resized, 188 nets
routed again, with the ports, pins, outline and every 1.0 cell kept, as the
sign-off's frozen table checks. The partition and its views are unchanged.
rtl/, tb/ and model/ stay as released in 1.0; the RTL, model and testbench
changes are patches in eco/. Release 1.0 was signed off at commit 7eebaad
(runs R10 and R11) and stays buildable (`TOP_RELEASE=1.0`). The run records are
[R12](runs/r12-eco-release-1.1.rst) and [R13](runs/r13-release-1.1.rst).

Open, and not a target: the partition's control-mutant draw is exactly at its
bar (14 of 20, the survivors unobservable at the ports, see the testbench
notes); flat timing judges the paths off the ports, and port paths rest on
each level's sign-off; power comes from a zero-delay simulation, so glitch
power is not counted; the bench has no case with a view's line starts more
than 64 cycles apart, outside the pair skew that the cameras must keep.

## Targets and results

Figures are those of run R12 (commit e36405f), a `make signoff` from a clean
checkout; the top's column is release 1.1 unless the last column names
another run.

| target | limit | partition | top | run |
|---|---|---|---|---|
| setup slack, pix_clk 6.45 ns, slow corner, 5% OCV, 0.2 ns uncertainty | >= 0 | +0.263 ns | +0.619 ns | R12 sign-off |
| hold slack, fast corner, 0.05 ns uncertainty | >= 0 | +0.053 ns | +0.069 ns | R12 sign-off |
| flat timing across the levels, every mode, slow and fast | >= 0 | | setup +0.262 ns, hold +0.053 ns (paths off the ports) | R12 own check |
| static IR drop at peak power, typical corner | 0.6% / 1.0% | 0.20% VDD, 0.22% VSS | 0.53% VDD, 0.76% VSS | R12 sign-off |
| IR drop of both levels at 1.25 x peak power | 2.0% | | 0.922% VDD, 1.219% VSS | R12 own check |
| supply current density, every wire and via, at peak | 38.5% of the LEF DC limit | 55.0% of the allowance (VDD Metal1, fast corner) | 69.1% of the allowance (VSS Metal1, fast corner) | R12 own check |
| clock trunk width, pin to partition roots and first buffers | >= 2 x minimum | pass | pass | R12 own check |
| TopMetal2 spacing where wider than 5 um over 50 um (TM2.bR) | >= 5 um | no TopMetal2 | 5.000 um closest | R12 own check |
| stitched line interval, sustained run | <= 1,024 cycles | | 1,024 | bench `sustained` |
| gain read to write-back | <= 10 cycles | 9 | | bench `sustained` |
| both cameras and the overlap apply on the same output line | every case | | 22 cases pass (41 errors on release 1.0) | bench `apply_pair` |
| early port registers about their own mean | <= 0.300 ns | | 0.041 ns slow, 0.025 ns fast | R12 own check |
| DRC (no waiver), LVS, router violations | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | R12 sign-off |
| coverage, lines and branches | 90% | 98.8%, 98.6% | 99.2%, 99.1% | R12 sign-off |
| scan shift and capture through every chain | pass | 2 chains | 9 chains | R12 own check |
| cells (synthesized, ceiling) | 54,000 / 36,000 | 23,940 | 7,887 | R12 sign-off |
| ECO against release 1.0: cells added, removed, resized, moved; nets rerouted | 100, 16, 0, 0; 200 | | 92, 16, 0, 0; 188 | R12 sign-off |
| outline (goal at RTL freeze) | 1,371,700 / 6,583,600 um2 | 1,080.00 x 1,270.08 um | 2,250.24 x 2,925.72 um | R12 sign-off |
| partition utilization at the floorplan | 62% | 61.8% | | R03 |
| die aspect, height over width | 1.3 | | 1.3002 | R03 |

Peak power, with all four cameras at full rate on random texture and every
gain updating, is 105.9 mW a partition and 454.5 mW for the block at the
typical corner, and 131.9 and 565.5 mW at the fast corner (1.32 V),
where the current is highest. The current-density figures above are the worse
of the two corners; the tables of both are in the
[sign-off tables](doc/signoff_tables.rst).

## Size against the estimates

| figure | estimate | as built | reason |
|---|---|---|---|
| cells as placed, partition | about 27,000 | 29,688 | TAPS = 4 is the top of the resampler's accepted range; scan and repair add about a quarter to the 23,940 synthesized cells |
| cells as placed, top (own) | about 18,000 | 12,887 (12,811 in release 1.0) | the top's full function takes 7,887 synthesized cells; nothing is added to reach a size |
| cells as placed, block | about 126,000 | 131,639 (131,563 in release 1.0) | four partitions and the top's own cells, SRAMs included in every row |
| SRAMs | 22 | 22 | five a partition (two gain banks, two line buffers, the map) and two at the top |
| die area | 5.7 mm2 | 6.58 mm2 | the estimate took 0.37 mm2 of SRAM a partition, without the map SRAM, and no edge strips for the supply buses |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks, which `.ci/run` calls: sign-off of lock, design, bench, coverage and mutants at both levels and for release 1.1; the new bench cases failing on release 1.0; both levels through routing at full size; the flow gates, floorplan checks, equivalence of the final netlists and the early sign-off; the ECO through routing and its equivalence proof |
| `make top-final` | synthesis and layout of the partition, its views, then the top of release 1.0 |
| `make eco-final` | release 1.1: the patched sources, their synthesis and the ECO on the routed top of release 1.0 |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels, and the sign-off tables, in `build/handoff/1.1/`; `TOP_RELEASE=1.0` gives release 1.0's in `build/handoff/1.0/` |
| `make signoff` | every level from a clean checkout to GDS, the full sign-off of the partition and of both releases of the top, the fast-corner power runs, the project's own checks for each release, the worst-path excerpts and the sign-off tables |

`build/` is a scratch folder; every result is rebuilt from the committed
files. The project needs the `signoff` sign-off command, the open-source tools
of the machine (OpenROAD, KLayout, Verilator) and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which gives their versions and the step each runs.

## Documents

- [Specification](doc/specification.rst): the plan with its arithmetic, schedules, floorplan, clocking and budgets
- [Interface](doc/interface.rst): ports, registers and the outcome where requests meet
- [Integration notes](doc/integration.rst): views, pins, supply taps, clock, budgets, resets, test and known limitations
- [Sign-off tables](doc/signoff_tables.rst): current density, IR drop, clock trunk and TopMetal2 spacing of release 1.1 in run R12
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each
- [Runs](runs/runs.rst): the run table, a record of each run that decided something, and the worst paths
- [Testbench](tb/README.rst): as released in 1.0; release 1.1 adds the `apply_pair` run by the patch in eco/
