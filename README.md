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

<img src="doc/images/nrfe_top_2.1_routed.png" alt="nrfe_top, routed (release 2.1's top, which releases 3.0 and 3.1 keep)" width="320"> <img src="doc/images/nrfe_camera_3.0_window.png" alt="release 3.0's partition, placed: window flops, entry gates and candidate gates marked" width="280">

## Status

Release 3.1 is current. It fixes the APPLY marking of the top (design
review RV21-1) in metal, on release 2.1's routed top that release 3.0 keeps,
around release 3.0's partition (specification, Apply and Fix in metal):
every marked line start now restarts the window's marking, so a pair whose
first start is marked is marked whole even after a stray start, and APPLY
reads 0 from 109 cycles after the window's latest marked start. The fix
moves one input of 14 of release 2.1's spare gates to two new signals a view
built on 4 more spares; it adds, removes, resizes and moves no cell, and in
the block's GDS only the top cell's Metal1 to Metal5 and Via1 to Via4 change
(`make r31-mask-list`). The partition, the abstract, the scan chains, the
latency and the line timing are release 3.0's. The new bench cases fail on
release 3.0's RTL and pass on 3.1's (`make eco-bench-3.0`). The rule and the
plan were read against the design before the RTL was written and again
before sign-off (design review MR-1 to MR-9, MS-1 to MS-8).

Run R22 signed off release 3.1 with `--record` on the build of commit
3a18bc9:

```
SIGNOFF PASS nrfe_top_r31: 31 passed; not applicable: rebuilt, faults, record
```

The release run R23, `make signoff` with the release bars from a clean
checkout of the release commit 0a51194 (184 minutes on 8 cores), rebuilt
every release's levels and gave SIGNOFF PASS at all nine configurations,
with every project check of every release passing and failing on its bad
input, the released builds' SHA-256 unchanged, and release 3.1's clean
build equal by SHA-256 to the one that R22 signed off:

```
SIGNOFF PASS nrfe_camera: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS nrfe_top: 31 passed; not applicable: frozen, rebuilt, faults
SIGNOFF PASS nrfe_top_eco: 32 passed; not applicable: rebuilt, faults
SIGNOFF PASS nrfe_camera_r2: 31 passed; not applicable: rebuilt, levels, faults
SIGNOFF PASS nrfe_top_r2: 32 passed; not applicable: rebuilt, faults
SIGNOFF PASS nrfe_top_r21: 32 passed; not applicable: rebuilt, faults
SIGNOFF PASS nrfe_camera_r3: 31 passed; not applicable: rebuilt, levels, faults
SIGNOFF PASS nrfe_top_r3: 31 passed; not applicable: frozen, rebuilt, faults
SIGNOFF PASS nrfe_top_r31: 32 passed; not applicable: rebuilt, faults
```

Release 3.0's partition and top are signed off as well: R19 signed off the
partition, R21 the top with its corrected configuration, and R23 both with
the release bars.

R19 left the top of release 3.0 open on its frozen check and the four ECO
goals that the check measures, which were listed as tool rows. They were a
fault of the configuration, not of the command (design review RV3-1): it
named release 2.1's DEF both as the final layout and as the frozen start,
and the command refuses a comparison that cannot fail. Release 3.0 makes no
change at the top, so its configuration now has no [frozen] table and no ECO
figure goals (the power goal stays), signoff/pending is gone, and run R21
gives SIGNOFF PASS nrfe_top_r3 on the same build. `make release-hashes` (the
DEF's SHA-256, as recorded for release 2.1) and `make r3-mask-list` show
that the top is release 2.1's.

Release 3.0 respins the partition alone for power (specification, Power
recovery in release 3.0): the resampler's window is written in place, each
entry on its own clock gate. The partition takes 84.1 mW at the typical
corner (105.6 mW in release 2.0) and the block 368.3 mW (454.2 mW in release
2.1). Its release run R20, `make signoff` with the release bars from a clean
checkout of b30890b (131 minutes on 8 cores), gave SIGNOFF PASS at seven of
its eight configurations; release 3.0's top failed there on the frozen check
and goals of the tool rows above, since corrected (R21).

Release 2.1's top, which release 3.0 keeps, fixed the APPLY rule (design
review RV2-1 and RV2-2) in metal on release 2.0's routed top with the top's
spare cells (R16, R17; specification, Fix in metal). The run records are
[R23](runs/r23-release-3.1.rst), [R22](runs/r22-release-3.1-metal-fix.rst), [R21](runs/r21-release-3.0-top-configuration.rst),
[R20](runs/r20-release-3.0.rst), [R19](runs/r19-release-3.0-power.rst),
[R18](runs/r18-release-3.0-power-breakdown.rst) (release 2.0's power by unit
and class), [R16](runs/r16-release-2.1-metal-fix.rst) and
[R17](runs/r17-release-2.1.rst).

Releases 1.0 to 3.0 stay as released: the SHA-256 of each of their final
DEFs and GDS files, taken before the next release's flow was added, is
checked by `make release-hashes` in every `make signoff`
(runs/release_hashes.txt). rtl/, tb/ and model/ are as released in 1.0;
release 1.1's fixes and the later releases' changes are patches in eco/,
eco/2.0/, eco/2.1/, eco/3.0/ and eco/3.1/.

Open, and not a target:

- The partition's clock reaches its port registers about 0.28 ns later at
  the slow corner than release 2.0's (mean insertion 1.795 ns against
  1.525 ns), against the plan's target of release 2.0's arrival. The top's
  sign-off with the new views passes; its worst path through a partition pin
  has +0.841 ns of setup (release 2.1: +1.264 ns) and +0.215 ns of hold
  (R19).
- Releases 2.1 and 3.0 leave a pair half applied when a refused stray line
  start comes shortly before a skewed pair (design review RV21-1); release
  3.1 fixes it. Under release 3.1 a camera that sends line starts less than
  108 cycles apart keeps the window open and APPLY at 1 for as long as it
  does so (specification, Apply).
- Release 3.1's fix puts three gate levels more in front of the window's
  count registers: their worst setup at the slow corner is +1.012 ns
  (release 2.1: +1.971 ns); the top's worst slack is release 2.1's.
- Control-logic mutant draws stay near their bar (partition 16 of 20, seed 3:
  15), their survivors shown unobservable at the ports. Flat timing judges
  the paths off the ports. Power comes from a zero-delay simulation, so
  glitch power is not counted.

## Targets and results

Figures are those of run R22 on release 3.1's top (commit 3a18bc9) and of
run R19 on release 3.0's partition, which release 3.1 keeps (commit
6ad0008), unless the row names another run; release 3.0's, 2.1's or 2.0's
figure stands in parentheses where it differs. Release 3.0's top figures
equal release 3.1's wherever a row gives no other; release 2.1's are in
[R16](runs/r16-release-2.1-metal-fix.rst), release 2.0's in
[R14](runs/r14-release-2.0-spares.rst).

| target | limit | partition | top | run |
|---|---|---|---|---|
| peak power, typical corner, sign-off workload | 88.5 / 386.0 mW (release 3.0's goals) | 84.1 mW (2.0: 105.6) | 368.3 mW (2.1: 454.2) | R19, R22 sign-off, goals |
| release 3.0's function at the ports against release 2.1, every bench run and release 3.0's window run, two seeds of sustained and window, cycle by cycle | no difference | 15 of 15 runs equal | 15 of 15 runs equal | `r3-port-compare` (R22) |
| a pair after a stray line start is marked whole (RV21-1), every row of release 3.1's outcome table, APPLY read back | every case | | 13 cases on both views pass on 3.1; 7,129 errors on 3.0 (and 4,396 in `apply_refused`, whose late starts now expect 3.1's outcome) | bench `apply_marking`, `make eco-bench-3.0` (R22) |
| no line start reaches a resampler while its line or tail is active | never | holds in all 12 runs; fires once on a forced start | | `tb-resampler-starts`, `tb-tail-start-bad` (R22) |
| partition abstract against release 2.0's: outline, pins, pin shapes, pin order, obstructions | equal | equal (antenna notes only) | | R19 `r3-lef-compare` |
| block GDS of release 3.0 against release 2.1's, outside the partition cell | unchanged | | unchanged; top DEF SHA-256 as released | R19 `r3-mask-list`, `release-hashes` |
| metal-only fix of release 3.1: cells added, removed, resized, moved; masks; nets rerouted | 0; metal and via of the top cell only, partition unchanged; <= 21 | | 0, 0, 0, 0; Metal1 to Metal5, Via1 to Via4 of nrfe_top; 19 | R22 sign-off, `r31-mask-list` |
| top abstract of release 3.1 against release 3.0's | equal | | equal | `r31-lef-compare` (R22) |
| setup slack, pix_clk 6.45 ns, slow corner, 5% OCV, 0.2 ns uncertainty | >= 0 | +0.232 ns (2.0: +0.246) | +0.801 ns; count registers behind the fix +1.012 ns (2.1: +1.971) | R19, R22 sign-off, `r31-paths` |
| hold slack, fast corner, 0.05 ns uncertainty | >= 0 | +0.050 ns (2.0: +0.048) | +0.072 ns; through the fix +0.205 ns | R19, R22 sign-off, `r31-paths` |
| flat timing across the levels, every mode, slow and fast | >= 0 | | setup +0.231 ns, hold +0.050 ns (paths off the ports; 2.1: +0.245, +0.047) | R22 own check |
| static IR drop at peak power, typical corner | 0.6% / 1.0% | 0.19% VDD, 0.18% VSS | 0.56% worst (2.1: 0.63%) | R19, R22 sign-off |
| IR drop of both levels at 1.25 x peak power | 2.0% | | 0.851% VDD, 0.927% VSS (2.1: 0.891%, 1.059%) | R22 own check |
| supply current density, every wire and via, at peak | 38.5% of the LEF DC limit | 42.0% of the allowance (VDD Metal1, fast corner; 2.0: 53.6%) | 65.7% of the allowance (VDD Metal1, fast corner; 2.1: 73.8%) | R19, R22 own check |
| clock trunk width, pin to partition roots and first buffers | >= 2 x minimum | pass | pass | R22 own check |
| TopMetal2 spacing where wider than 5 um over 50 um (TM2.bR) | >= 5 um | no TopMetal2 | pass | R22 own check |
| stitched line interval, sustained run | <= 1,024 cycles | | 1,024 | bench `sustained` |
| gain read to write-back | <= 10 cycles | 9 | | bench `sustained` |
| partition latency L_P | 41 | 41 | | LATENCY register, bench |
| both cameras and the overlap apply on the same output line | every case | | every case passes | bench `apply_pair` |
| APPLY reads 1 until both partitions applied, refused and stray line starts | every case | | 15 cases pass on 2.1, 3.0 (release 2.1's bench) and 3.1 (its own), 20,073 errors on 2.0 | bench `apply_refused`, `make eco-bench-2.0` |
| window in place at every pointer phase, clamped taps, resets in each entry group | every case | 47 lines and 5 resets pass | | bench `window` (after `edges`) |
| early port registers about their own mean | <= 0.300 ns | | 0.034 ns slow, 0.012 ns fast | R22 own check |
| DRC (no waiver), LVS, router violations | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | R19, R22 sign-off |
| coverage, lines and branches | 90% | 98.9%, 98.7% | 99.3%, 99.2% | R19, R22 sign-off |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 30, 16 (seed 2: 28, 19; seed 3: 27, 15) | 28, 18 (seed 2: 26, 18; seed 3: 27, 18) | R19, R22 sign-off |
| scan shift and capture through every chain | pass | 2 chains of 2,475, 40 spare flops off them | 9 chains (2,763 to 2,767 and 87), 6 used spare flops on chains 0 and 4, 206 unused off them | R22 own check |
| metal-only fix of release 2.1: cells added, removed, resized, moved; masks; nets rerouted | 0; metal and via only; <= 274 | | 0, 0, 0, 0; Metal1 to Metal5, Via1 to Via4; 271 | R16 sign-off, mask list |
| spare cells: every register within the planned wire distance of an unused spare of every type | 460 um | 10 clusters, 430 cells, none used, worst 450.0 um | 13 clusters, 559 cells, 105 used (2.1: 101), worst 440.0 um | R19, R22 spare check |
| cells (synthesized, ceiling) | 54,000 / 36,000 | 24,334 (2.0: 23,940) | 7,926 (release 3.1's RTL; the layout keeps release 2.0's synthesis with both fixes) | R19, R22 sign-off |
| outline (goal at RTL freeze) | 1,371,700 / 6,583,600 um2 | 1,080.00 x 1,270.08 um | 2,250.24 x 2,925.72 um | R19 sign-off |
| partition utilization at the floorplan | 62% | 62.5% (2.0: 61.8%), width kept as release 2.0's | | R19 floorplan |
| die aspect, height over width | 1.3 | | 1.3002 | R03 |

Peak power, with all four cameras at full rate on random texture and every
gain updating, is 84.1 mW a partition and 368.3 mW for the block at the
typical corner in release 3.0, and 459.8 mW for the block at the fast corner
(1.32 V), where the current is highest (R19; release 2.1: 454.2 and 565.1
mW). The current-density figures above are the worse of the two corners;
the tables of both are in the [sign-off tables](doc/signoff_tables.rst)
(run R23, release 3.1).

## Size against the estimates

| figure | estimate | as built | reason |
|---|---|---|---|
| cells as placed, partition | about 27,000 | 31,348 (30,108 in release 2.0) | TAPS = 4 is the top of the resampler's accepted range; scan and repair add about a quarter to the 24,334 synthesized cells, release 2.0 adds 430 spare cells, and release 3.0 adds the window's 59 clock gates and the trees below them |
| cells as placed, top (own) | about 18,000 | 13,049 (12,887 in release 1.1) | the top's full function takes 7,899 synthesized cells and 559 spare cells; nothing is added to reach a size |
| cells as placed, block | about 126,000 | 138,441 (133,481 in release 2.1) | four partitions and the top's own cells, SRAMs and spares included |
| SRAMs | 22 | 22 | five a partition (two gain banks, two line buffers, the map) and two at the top |
| die area | 5.7 mm2 | 6.58 mm2 | the estimate took 0.37 mm2 of SRAM a partition, without the map SRAM, and no edge strips for the supply buses |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks, which `.ci/run` calls: sign-off of lock, design, bench, coverage and mutants for release 3.0's partition and release 3.1's top; the new bench cases of release 1.1 failing on release 1.0, those of release 2.1 failing on release 2.0 and those of release 3.1 failing on release 3.0, the resampler's line-start assertion and its bad case; the port comparison of releases 2.1 and 3.0 with its bad case; both levels of release 2.0 through routing with their spares, release 2.1's fix in metal on that top, release 3.0's partition and release 3.1's fix in metal, each with its gate; the floorplan and spare checks, the mask lists, the abstract comparison, equivalence of the final netlists with release 2.0's, 2.1's, 3.0's and 3.1's RTL and the early sign-off |
| `make r31-gds` | release 3.1: its sources, the three syntheses of the cone, the cone (`r31-cone`), the plan on the free spares (`r31-plan`), the patch and route on release 2.1's routed top (`r31-patch`, `r31-route`), the finishing stage and the block GDS with release 3.0's partition; `r31-paths` gives the worst paths through the fix, `r31-images` the picture |
| `make r3-camera-views r3-gds` | release 3.0: its sources, the partition's synthesis, layout with spares, views and GDS, and the block's GDS from release 2.1's top DEF (`r3-camera-place`, `r3-camera` stop on the way; `r3-paths` gives the worst paths of the new structure, `r3-images` the picture) |
| `make power-estimate`, `make power-breakdown` | the power of a stage database before routing on the sustained run's window (`POWER_ESTIMATE_DB`), and a sign-off power table by unit and class (`POWER_BREAKDOWN_LEVEL`) |
| `make r21-gds` | release 2.1: the cone of the fix, the plan on the spares, the patch and route on release 2.0's routed top, the finishing stage and the GDS |
| `make r2-top` | release 2.0: its sources, the synthesis and layout of the partition with spares, its views, then the top |
| `make top-final`, `make eco-final` | releases 1.0 and 1.1, as released |
| `make handoff` | GDS, LEF, Liberty per corner and per test mode, netlist, SPEF and SDC of both levels of release 3.1 (release 3.0's partition, release 3.1's top), and the sign-off tables, in `build/handoff/3.1/`; `TOP_RELEASE=3.0`, `2.1`, `2.0`, `1.1` or `1.0` gives an earlier release's |
| `make signoff` | every release's levels from a clean checkout to GDS, the full sign-off of the partition and top of 1.0, the top of 1.1, both levels of 2.0, the top of 2.1, both levels of 3.0 and the top of 3.1, the released builds' SHA-256, equivalence of 2.0's, 2.1's, 3.0's and 3.1's netlists, the fast-corner power runs and the project's own checks for each release, and each release's own checks (2.0: spares and floorplan; 2.1: spare check after the fix, mask list, new bench cases, LEF comparison; 3.0: port comparison, abstract comparison, mask list by cell, floorplan and spare checks, power breakdown; 3.1: spare check after the fix, mask list by layer and cell, new bench cases, line-start assertion, LEF comparison), the worst-path excerpts and the sign-off tables |

To keep `make ci` near 30 minutes with release 3.1, release 3.0's top
function checks left it for `make signoff` (release 3.1's top configuration
checks the same partition RTL with the newer top and bench), and release
3.1's three syntheses run side by side; the function checks of releases 1.1,
2.0 and 2.1 had left it with release 3.0. Their sources are locked (the lock
check compares them), and every release's full sign-off runs in `make
signoff` (184 minutes in run R23 for releases 1.0 to 3.1). A clean-clone run
of `.ci/run` took 27 minutes at 3a18bc9, beside sign-off runs of release
3.1.
The released 1.x layouts and
release 1.0's function checks had left it earlier. The 1.x partition and top
flows, the ECO of 1.1 and their gates, equivalence proofs and early sign-off
run only in `make signoff`, where their SHA-256 are checked.

`build/` is a scratch folder; every result is rebuilt from the committed
files. The project needs the `signoff` sign-off command, the open-source tools
of the machine (OpenROAD, KLayout, Verilator) and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which gives their versions and the step each runs.

## Documents

- [Specification](doc/specification.rst): the plan with its arithmetic, schedules, floorplan, clocking and budgets, and the power recovery of release 3.0
- [Interface](doc/interface.rst): ports, registers and the outcome where requests meet
- [Integration notes](doc/integration.rst): views, pins, supply taps and currents, clock, budgets, resets, test and known limitations
- [Sign-off tables](doc/signoff_tables.rst): current density, IR drop, clock trunk and TopMetal2 spacing of release 3.1 in run R23
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each
- [Runs](runs/runs.rst): the run table, a record of each run that decided something, and the worst paths
- [Testbench](tb/README.rst): as released in 1.0; release 1.1 adds the `apply_pair` run by the patch in eco/, release 2.0 the cases against the mutant survivors and the `delays` run by the patch in eco/2.0, release 2.1 the `apply_refused` run by the patch in eco/2.1, release 3.0 the `window` run and its survivor table by the patch in eco/3.0, and release 3.1 the `apply_marking` run, the resampler's line-start assertion and the earlier cases whose outcome changes by the patch in eco/3.1 (the notes as patched are in `build/r31/src/tb/README.rst` after `make r31-sources`)
- Pictures: release 3.1's [fix: rerouted nets and used spares](doc/images/nrfe_top_3.1_eco.png); release 3.0's [partition with the window's flops and gates marked](doc/images/nrfe_camera_3.0_window.png); spare cells as placed in release 2.0's [partition](doc/images/nrfe_camera_2.0_spares.png) and [top](doc/images/nrfe_top_2.0_spares.png); release 2.1's fix: [routed top](doc/images/nrfe_top_2.1_routed.png) and [rerouted nets and used spares](doc/images/nrfe_top_2.1_eco.png)
