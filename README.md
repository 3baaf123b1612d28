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

<img src="doc/images/nrfe_top_2.0_routed.png" alt="nrfe_top release 2.0, routed" width="320">

## Status

Release 2.0 is current. It is a base-layer revision with the function of
release 1.1: both levels are placed and routed again with spare cells, so
that the next functional fix can be made in the metal layers alone, and it
drops into the chip floorplan in place of release 1.1 with the same outline,
ports, pins, pin order and supply taps. The sign-off's frozen tables check
the drop-in against release 1.1's routed top and release 1.0's routed
partition. The spare-cell plan is in the specification's Spare cells section
and was read against the design before the layout was signed off (design
review SP-1 to SP-9).

Run R14 signed off both levels of release 2.0 with `--record` on a build of
commit e44507a whose final DEFs equal, by SHA-256, those that `make ci`
built from a clean checkout of the same commit, and ran every project check
on release 2.0:

```
SIGNOFF PASS nrfe_camera_r2: 30 passed; not applicable: rebuilt, levels, faults, record
SIGNOFF PASS nrfe_top_r2: 31 passed; not applicable: rebuilt, faults, record
```

The release run R15, `make signoff` with the release bars from a clean
checkout of the release commit e5bb3a2 (76 minutes on 8 cores), rebuilt and
signed off every supported release, the partition and top of release 1.0,
the top of release 1.1 and both levels of release 2.0, with R14's figures for
2.0, and every project check passed for each release:

```
SIGNOFF PASS nrfe_camera: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS nrfe_top: 31 passed; not applicable: frozen, rebuilt, faults
SIGNOFF PASS nrfe_top_eco: 32 passed; not applicable: rebuilt, faults
SIGNOFF PASS nrfe_camera_r2: 31 passed; not applicable: rebuilt, levels, faults
SIGNOFF PASS nrfe_top_r2: 32 passed; not applicable: rebuilt, faults
```

The run records are [R14](runs/r14-release-2.0-spares.rst) and
[R15](runs/r15-release-2.0.rst).

Releases 1.0 and 1.1 stay as released: the SHA-256 of each of their final
DEFs and GDS files, taken before release 2.0's flow was added, is checked by
`make release-hashes` in every `make signoff` (runs/release_hashes.txt).
rtl/, tb/ and model/ are as released in 1.0; release 1.1's fixes and release
2.0's bench cases are patches in eco/ and eco/2.0/.

Open, and not a target:

- The top's mutant draw with seed 2 kills 25 of 30, one short of the bar of
  26; its five survivors change no output (testbench notes). The default
  draw (28 of 30), the seed 3 draw (27) and the partition's draw pass; the
  partition's control-logic draw is exactly at its bar (14 of 20), its
  survivors shown unobservable at the ports.
- Flat timing judges the paths off the ports, and port paths rest on each
  level's sign-off. Power comes from a zero-delay simulation, so glitch power
  is not counted.
- The bench has no case with a view's line starts more than 64 cycles apart,
  outside the pair skew that the cameras must keep.
- No functional fix has yet been made with the spares; the hook-up rules of
  the specification have not been exercised.

## Targets and results

Figures are those of run R14 on release 2.0; the last column names the run
or check. Release 1.1's figures, from run R12, are in its
[run record](runs/r12-eco-release-1.1.rst).

| target | limit | partition | top | run |
|---|---|---|---|---|
| setup slack, pix_clk 6.45 ns, slow corner, 5% OCV, 0.2 ns uncertainty | >= 0 | +0.246 ns | +0.814 ns | R14 sign-off |
| hold slack, fast corner, 0.05 ns uncertainty | >= 0 | +0.048 ns | +0.072 ns | R14 sign-off |
| flat timing across the levels, every mode, slow and fast | >= 0 | | setup +0.245 ns, hold +0.047 ns (paths off the ports) | R14 own check |
| static IR drop at peak power, typical corner | 0.6% / 1.0% | 0.19% VDD, 0.22% VSS | 0.52% VDD, 0.63% VSS | R14 sign-off |
| IR drop of both levels at 1.25 x peak power | 2.0% | | 0.893% VDD, 1.059% VSS | R14 own check |
| supply current density, every wire and via, at peak | 38.5% of the LEF DC limit | 53.6% of the allowance (VSS Metal1, fast corner) | 73.7% of the allowance (VSS Metal1, fast corner) | R14 own check |
| clock trunk width, pin to partition roots and first buffers | >= 2 x minimum | pass | pass | R14 own check |
| TopMetal2 spacing where wider than 5 um over 50 um (TM2.bR) | >= 5 um | no TopMetal2 | 5.000 um closest | R14 own check |
| stitched line interval, sustained run | <= 1,024 cycles | | 1,024 | bench `sustained` |
| gain read to write-back | <= 10 cycles | 9 | | bench `sustained` |
| both cameras and the overlap apply on the same output line | every case | | 22 cases pass | bench `apply_pair` |
| early port registers about their own mean | <= 0.300 ns | | 0.034 ns slow, 0.012 ns fast | R14 own check |
| DRC (no waiver), LVS, router violations | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | R14 sign-off |
| coverage, lines and branches | 90% | 98.8%, 98.6% | 99.2%, 99.1% | R14 sign-off |
| scan shift and capture through every chain | pass | 2 chains, 40 spare flops off them | 9 chains, 212 spare flops off them | R14 own check |
| drop-in for release 1.x: ports, pins, pin order, outline | unchanged | pass (against 1.0) | pass (against 1.1) | R14 sign-off, frozen |
| spare cells: every register within the planned wire distance of a full cluster | 460 um | 10 clusters, 430 cells | 13 clusters, 559 cells | R14 spare check |
| spares by release 1.1's fix: clusters within 460 um of every register it touched | 7 | | 7 | R14 spare check |
| cells (synthesized, ceiling) | 54,000 / 36,000 | 23,940 | 7,899 | R14 sign-off |
| outline (goal at RTL freeze) | 1,371,700 / 6,583,600 um2 | 1,080.00 x 1,270.08 um | 2,250.24 x 2,925.72 um | R14 sign-off |
| partition utilization at the floorplan | 62% | 61.8% (62.6% with spares) | | R14 spare stage |
| die aspect, height over width | 1.3 | | 1.3002 | R03 |

Peak power, with all four cameras at full rate on random texture and every
gain updating, is 105.6 mW a partition and 454.1 mW for the block at the
typical corner, and 131.5 and 565.0 mW at the fast corner (1.32 V), where
the current is highest. The current-density figures above are the worse of
the two corners; the tables of both are in the
[sign-off tables](doc/signoff_tables.rst).

## Size against the estimates

| figure | estimate | as built | reason |
|---|---|---|---|
| cells as placed, partition | about 27,000 | 30,108 (29,688 in release 1.x) | TAPS = 4 is the top of the resampler's accepted range; scan and repair add about a quarter to the 23,940 synthesized cells, and release 2.0 adds 430 spare cells |
| cells as placed, top (own) | about 18,000 | 13,049 (12,887 in release 1.1) | the top's full function takes 7,899 synthesized cells and 559 spare cells; nothing is added to reach a size |
| cells as placed, block | about 126,000 | 133,481 (131,639 in release 1.1) | four partitions and the top's own cells, SRAMs and spares included |
| SRAMs | 22 | 22 | five a partition (two gain banks, two line buffers, the map) and two at the top |
| die area | 5.7 mm2 | 6.58 mm2 | the estimate took 0.37 mm2 of SRAM a partition, without the map SRAM, and no edge strips for the supply buses |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks, which `.ci/run` calls: sign-off of lock, design, bench, coverage and mutants for the partition and top of release 1.0, the top of release 1.1 and both levels of release 2.0; the new bench cases of release 1.1 failing on release 1.0; both levels of release 2.0 through routing at full size with their spares; the flow gates, floorplan and spare checks, equivalence of the final netlists with release 2.0's RTL and the early sign-off |
| `make r2-top` | release 2.0: its sources, the synthesis and layout of the partition with spares, its views, then the top |
| `make top-final`, `make eco-final` | releases 1.0 and 1.1, as released |
| `make handoff` | GDS, LEF, Liberty per corner and, for release 2.0, per test mode, netlist, SPEF and SDC of both levels, and the sign-off tables, in `build/handoff/2.0/`; `TOP_RELEASE=1.1` or `1.0` gives an earlier release's |
| `make signoff` | every release's levels from a clean checkout to GDS, the full sign-off of the partition and top of 1.0, the top of 1.1 and both levels of 2.0, the released builds' SHA-256, equivalence of 2.0's netlists, the fast-corner power runs and the project's own checks for each release, the spare and floorplan checks of 2.0, the worst-path excerpts and the sign-off tables (76 minutes on 8 cores in run R15) |

The released 1.x layouts left `make ci` with release 2.0, to keep it near 30
minutes: the 1.x partition and top flows, the ECO of 1.1 and their gates,
equivalence proofs and early sign-off now run only in `make signoff`, where
their SHA-256 are also checked. Their source checks (lock, design, bench,
coverage, mutants) stay in `make ci`. A clean-clone run of `.ci/run` took
24 minutes at e5bb3a2, beside the release run.

`build/` is a scratch folder; every result is rebuilt from the committed
files. The project needs the `signoff` sign-off command, the open-source tools
of the machine (OpenROAD, KLayout, Verilator) and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which gives their versions and the step each runs.

## Documents

- [Specification](doc/specification.rst): the plan with its arithmetic, schedules, floorplan, clocking and budgets
- [Interface](doc/interface.rst): ports, registers and the outcome where requests meet
- [Integration notes](doc/integration.rst): views, pins, supply taps, clock, budgets, resets, test and known limitations
- [Sign-off tables](doc/signoff_tables.rst): current density, IR drop, clock trunk and TopMetal2 spacing of release 2.0 in run R15
- Spare cells as placed: [partition](doc/images/nrfe_camera_2.0_spares.png) and [top](doc/images/nrfe_top_2.0_spares.png), spares marked
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each
- [Runs](runs/runs.rst): the run table, a record of each run that decided something, and the worst paths
- [Testbench](tb/README.rst): as released in 1.0; release 1.1 adds the `apply_pair` run by the patch in eco/, and release 2.0 the cases against the mutant survivors and the `delays` run by the patch in eco/2.0, with the survivors' table in its notes
