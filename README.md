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

<img src="doc/images/nrfe_top_2.1_routed.png" alt="nrfe_top release 2.1, routed" width="320"> <img src="doc/images/nrfe_top_2.1_eco.png" alt="release 2.1's fix in metal: rerouted nets and used spares" width="320">

## Status

Release 2.1 is current. It fixes the APPLY rule (design review RV2-1 and
RV2-2): a view now stays armed until both partitions have applied a marked
line start of the pair, which the top sees at the stitcher 108 cycles after
the pair's first line start, and the next pair is marked again otherwise
(specification, Apply). The fix is made in metal on release 2.0's routed
top with the top's spare cells (specification, Fix in metal): no cell is
added, removed, resized or moved, 101 spares are used, 21 replaced gates stay
in place with their inputs tied and outputs open, and only the nine metal
and via masks Metal1 to Metal5 and Via1 to Via4 change. The partition is
release 2.0's, unchanged. The new bench run `apply_refused` fails on release
2.0's RTL and passes on release 2.1's. The plan of the fix was read against
the design before its layout was signed off (design review EC-1 to EC-13).

Run R16 signed off release 2.1's top with `--record` on the build of commit
ce2db85, whose final DEF equals by SHA-256 (172589ac...) the one that
`.ci/run` built from a clean clone of the same commit:

```
SIGNOFF PASS nrfe_top_r21: 31 passed; not applicable: rebuilt, faults, record
```

Its frozen table holds release 2.0's ports, pins, pin order, outline,
placement and base layers, and its goals are met: no cell added, removed,
resized or moved, and 271 nets rerouted against the bound of 274 that the
specification derives from the fix. The partition is release 2.0's, signed
off in R14 on the same GDS.

The release run R17, `make signoff` with the release bars from a clean
checkout of the release commit ef4ac04 (114 minutes on 8 cores), rebuilt and
signed off every supported release, the partition and top of release 1.0,
the top of release 1.1, both levels of release 2.0 and the top of release
2.1, with the recorded figures; every project check passed for each release,
each failed on its bad input, and the released builds' SHA-256 were
unchanged. Release 2.1's top DEF and GDS there equal those that R16 signed
off:

```
SIGNOFF PASS nrfe_camera: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS nrfe_top: 31 passed; not applicable: frozen, rebuilt, faults
SIGNOFF PASS nrfe_top_eco: 32 passed; not applicable: rebuilt, faults
SIGNOFF PASS nrfe_camera_r2: 31 passed; not applicable: rebuilt, levels, faults
SIGNOFF PASS nrfe_top_r2: 32 passed; not applicable: rebuilt, faults
SIGNOFF PASS nrfe_top_r21: 32 passed; not applicable: rebuilt, faults
```

The run records are [R16](runs/r16-release-2.1-metal-fix.rst) and
[R17](runs/r17-release-2.1.rst); release 2.0's are
[R14](runs/r14-release-2.0-spares.rst) and [R15](runs/r15-release-2.0.rst).

Releases 1.0, 1.1 and 2.0 stay as released: the SHA-256 of each of their
final DEFs and GDS files, taken before the next release's flow was added, is
checked by `make release-hashes` in every `make signoff`
(runs/release_hashes.txt). rtl/, tb/ and model/ are as released in 1.0;
release 1.1's fixes and the later releases' changes are patches in eco/,
eco/2.0/ and eco/2.1/.

Open, and not a target:

- Each new flop of the fix sits by the armed flag that reads it, not in the
  cluster nearest the stitcher input that it captures: placed there first,
  each needed two long wires instead of one, and the top missed setup by
  0.84 ns at the slow corner (run record R16).
- The partition's control-logic mutant draw is exactly at its bar (14 of
  20), its survivors shown unobservable at the ports. The top's draws of
  release 2.1 pass with every seed tried (28, 26 and 27 of 30).
- Flat timing judges the paths off the ports, and port paths rest on each
  level's sign-off. Power comes from a zero-delay simulation, so glitch power
  is not counted.
- A camera that never sends an accepted line start keeps its view's APPLY
  at 1; the host's recovery is given in the integration notes.

## Targets and results

Figures of the top are those of run R16 on release 2.1, and of the partition
those of run R14 on release 2.0 (the partition of both releases); the last
column names the run or check. Release 2.0's top figures are in its
[run record](runs/r14-release-2.0-spares.rst), and release 1.1's in
[R12](runs/r12-eco-release-1.1.rst).

| target | limit | partition | top | run |
|---|---|---|---|---|
| setup slack, pix_clk 6.45 ns, slow corner, 5% OCV, 0.2 ns uncertainty | >= 0 | +0.246 ns | +0.801 ns (2.0: +0.814) | R14, R16 sign-off |
| hold slack, fast corner, 0.05 ns uncertainty | >= 0 | +0.048 ns | +0.072 ns (2.0: +0.072) | R14, R16 sign-off |
| flat timing across the levels, every mode, slow and fast | >= 0 | | setup +0.245 ns, hold +0.047 ns (paths off the ports) | R17 own check |
| static IR drop at peak power, typical corner | 0.6% / 1.0% | 0.19% VDD, 0.22% VSS | 0.63% worst (2.0: 0.63%) | R14, R16 sign-off |
| IR drop of both levels at 1.25 x peak power | 2.0% | | 0.891% VDD, 1.059% VSS | R17 own check |
| supply current density, every wire and via, at peak | 38.5% of the LEF DC limit | 53.6% of the allowance (VSS Metal1, fast corner) | 73.8% of the allowance (VSS Metal1, fast corner; 2.0: 73.7%) | R14, R17 own check |
| clock trunk width, pin to partition roots and first buffers | >= 2 x minimum | pass | pass | R14, R17 own check |
| TopMetal2 spacing where wider than 5 um over 50 um (TM2.bR) | >= 5 um | no TopMetal2 | pass, no TopMetal2 changed | R14, R17 own check |
| stitched line interval, sustained run | <= 1,024 cycles | | 1,024 | bench `sustained` |
| gain read to write-back | <= 10 cycles | 9 | | bench `sustained` |
| both cameras and the overlap apply on the same output line | every case | | every case passes | bench `apply_pair` |
| APPLY reads 1 until both partitions applied, refused and stray line starts | every case | | 15 cases pass on 2.1, 20,073 errors on 2.0 | bench `apply_refused`, `make eco-bench-2.0` |
| early port registers about their own mean | <= 0.300 ns | | 0.034 ns slow, 0.012 ns fast | R17 own check |
| DRC (no waiver), LVS, router violations | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | R14, R16 sign-off |
| coverage, lines and branches | 90% | 98.8%, 98.6% | 99.2%, 99.1% | R14, R16 sign-off |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 28, 14 | 28, 17 (seed 2: 26, 17; seed 3: 27, 18) | R14, R16 sign-off |
| scan shift and capture through every chain | pass | 2 chains, 40 spare flops off them | 9 chains, 6 used spare flops on chains 0 and 4, 206 unused off them | R14, R16 own check |
| metal-only fix: cells added, removed, resized, moved | 0 | | 0, 0, 0, 0 | R16 sign-off, frozen and goals |
| metal-only fix: masks changed | metal and via only | | 9: Metal1 to Metal5, Via1 to Via4 | R16 mask list |
| metal-only fix: nets rerouted | <= 274 (specification) | | 271 | R16 sign-off, goals |
| drop-in for release 2.0: ports, pins, pin order, outline, placement, base layers | unchanged | | pass | R16 sign-off, frozen |
| top's hand-off LEF against release 2.0's | equal | | equal | R16 `r21-lef-compare` |
| spare cells: every register within the planned wire distance of an unused spare of every type | 460 um | 10 clusters, 430 cells, none used | 13 clusters, 559 cells, 101 used | R14, R16 spare check |
| cells (synthesized, ceiling) | 54,000 / 36,000 | 23,940 | 7,925 | R14, R16 sign-off |
| outline (goal at RTL freeze) | 1,371,700 / 6,583,600 um2 | 1,080.00 x 1,270.08 um | 2,250.24 x 2,925.72 um | R14, R16 sign-off |
| partition utilization at the floorplan | 62% | 61.8% (62.6% with spares) | | R14 spare stage |
| die aspect, height over width | 1.3 | | 1.3002 | R03 |

Peak power, with all four cameras at full rate on random texture and every
gain updating, is 105.6 mW a partition and 454.2 mW for the block at the
typical corner in release 2.1 (R16; 454.1 mW in 2.0), and 131.5 and 565.1 mW at the fast corner (1.32 V, R17), where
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
| `make ci` | the landing checks, which `.ci/run` calls: sign-off of lock, design, bench, coverage and mutants for the top of release 1.1, both levels of release 2.0 and the top of release 2.1; the new bench cases of release 1.1 failing on release 1.0 and those of release 2.1 failing on release 2.0; both levels of release 2.0 through routing at full size with their spares, and release 2.1's fix in metal on that top; the flow gates, floorplan and spare checks, the mask list, equivalence of the final netlists with release 2.0's and 2.1's RTL and the early sign-off |
| `make r21-gds` | release 2.1: its sources and syntheses, the cone of the fix, the plan on the spares, the patch and route on release 2.0's routed top, the finishing stage and the GDS (`r21-cone`, `r21-plan`, `r21-patch`, `r21-route`, `r21-final` stop on the way) |
| `make r2-top` | release 2.0: its sources, the synthesis and layout of the partition with spares, its views, then the top |
| `make top-final`, `make eco-final` | releases 1.0 and 1.1, as released |
| `make handoff` | GDS, LEF, Liberty per corner and per test mode, netlist, SPEF and SDC of both levels of release 2.1, and the sign-off tables, in `build/handoff/2.1/`; `TOP_RELEASE=2.0`, `1.1` or `1.0` gives an earlier release's |
| `make signoff` | every release's levels from a clean checkout to GDS, the full sign-off of the partition and top of 1.0, the top of 1.1, both levels of 2.0 and the top of 2.1, the released builds' SHA-256, equivalence of 2.0's and 2.1's netlists, the fast-corner power runs and the project's own checks for each release, the spare and floorplan checks of 2.0, the spare check, mask list, new bench cases and LEF comparison of 2.1, the worst-path excerpts and the sign-off tables (114 minutes on 8 cores in run R17) |

The released 1.x layouts left `make ci` with release 2.0, and with release
2.1 the function checks of release 1.0's partition and top left it too, to
keep it near 30 minutes: those sources are locked (the lock check compares
them), the partition's RTL is checked again in release 2.0's configuration,
and all of them run in `make signoff`. The 1.x partition and top flows, the
ECO of 1.1 and their gates, equivalence proofs and early sign-off also run
only in `make signoff`, where their SHA-256 are checked. A clean-clone run of
`.ci/run` took 30 minutes at ce2db85, beside the run R16 and its checks.

`build/` is a scratch folder; every result is rebuilt from the committed
files. The project needs the `signoff` sign-off command, the open-source tools
of the machine (OpenROAD, KLayout, Verilator) and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which gives their versions and the step each runs.

## Documents

- [Specification](doc/specification.rst): the plan with its arithmetic, schedules, floorplan, clocking and budgets
- [Interface](doc/interface.rst): ports, registers and the outcome where requests meet
- [Integration notes](doc/integration.rst): views, pins, supply taps, clock, budgets, resets, test and known limitations
- [Sign-off tables](doc/signoff_tables.rst): current density, IR drop, clock trunk and TopMetal2 spacing of release 2.1 in run R17
- Spare cells as placed: [partition](doc/images/nrfe_camera_2.0_spares.png) and [top](doc/images/nrfe_top_2.0_spares.png), spares marked
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each
- [Runs](runs/runs.rst): the run table, a record of each run that decided something, and the worst paths
- [Testbench](tb/README.rst): as released in 1.0; release 1.1 adds the `apply_pair` run by the patch in eco/, release 2.0 the cases against the mutant survivors and the `delays` run by the patch in eco/2.0, with the survivors' table in its notes, and release 2.1 the `apply_refused` run with its case table by the patch in eco/2.1 (the notes as patched are in `build/r21/src/tb/README.rst` after `make r21-sources`)
- Release 2.1's fix: [routed top](doc/images/nrfe_top_2.1_routed.png) and [rerouted nets and used spares](doc/images/nrfe_top_2.1_eco.png)
