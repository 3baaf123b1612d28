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

<img src="doc/images/nrfe_top_2.1_routed.png" alt="nrfe_top, routed (release 2.1's top, which release 3.0 keeps)" width="320"> <img src="doc/images/nrfe_camera_3.0_window.png" alt="release 3.0's partition, placed: window flops, entry gates and candidate gates marked" width="280">

## Status

Release 3.0 is current. It respins the partition alone for power
(specification, Power recovery in release 3.0): the resampler's 47-pixel
window is written in place by a rotating pointer, each entry on its own
clock gate, from a write bus gated by entry group, and each tap select
clocks only the candidate group that its final pick takes. The partition
takes 84.1 mW at the typical corner on the sign-off workload (105.6 mW in
release 2.0, goal 88.5 mW) and the block 368.3 mW (454.2 mW in release 2.1,
goal 386.0 mW). Function at the ports is release 2.1's cycle for cycle
(`make r3-port-compare` over every bench run), with the same latency and
line rate. The partition keeps release 2.0's outline, pins and abstract
(`make r3-lef-compare`), and drops into release 2.1's routed top, whose DEF
is used unchanged; in the block's GDS only the partition cell changes (`make
r3-mask-list`). The plan was read against the design before its RTL was
written (design review PW-1 to PW-8).

Run R19 signed off release 3.0 with `--record` on the build of commit
6ad0008:

```
SIGNOFF PASS nrfe_camera_r3: 30 passed; not applicable: rebuilt, levels, faults, record
SIGNOFF OPEN nrfe_top_r3 (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, faults, record
```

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

The release run R20, `make signoff` with the release bars from a clean
checkout of the release commit b30890b (131 minutes on 8 cores), rebuilt
every release's levels and gave SIGNOFF PASS at seven of its eight
configurations, with the recorded figures; release 3.0's top failed there on
the same frozen check and goals, which the release bars do not excuse. Every
project check of every release passed and failed on its bad input, the
released builds' SHA-256 were unchanged, and release 3.0's clean build
equals by SHA-256 the one that R19 signed off:

```
SIGNOFF PASS nrfe_camera: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS nrfe_top: 31 passed; not applicable: frozen, rebuilt, faults
SIGNOFF PASS nrfe_top_eco: 32 passed; not applicable: rebuilt, faults
SIGNOFF PASS nrfe_camera_r2: 31 passed; not applicable: rebuilt, levels, faults
SIGNOFF PASS nrfe_top_r2: 32 passed; not applicable: rebuilt, faults
SIGNOFF PASS nrfe_top_r21: 32 passed; not applicable: rebuilt, faults
SIGNOFF PASS nrfe_camera_r3: 31 passed; not applicable: rebuilt, levels, faults
SIGNOFF FAIL nrfe_top_r3 (not signed off): 30 passed; failed: frozen, goals; not applicable: rebuilt, faults
```

Release 2.1's top, which release 3.0 keeps, fixed the APPLY rule (design
review RV2-1 and RV2-2) in metal on release 2.0's routed top with the top's
spare cells (R16, R17; specification, Fix in metal). The run records are
[R20](runs/r20-release-3.0.rst), [R19](runs/r19-release-3.0-power.rst),
[R18](runs/r18-release-3.0-power-breakdown.rst) (release 2.0's power by unit
and class), [R16](runs/r16-release-2.1-metal-fix.rst) and
[R17](runs/r17-release-2.1.rst).

Releases 1.0 to 2.1 stay as released: the SHA-256 of each of their final
DEFs and GDS files, taken before the next release's flow was added, is
checked by `make release-hashes` in every `make signoff`
(runs/release_hashes.txt). rtl/, tb/ and model/ are as released in 1.0;
release 1.1's fixes and the later releases' changes are patches in eco/,
eco/2.0/, eco/2.1/ and eco/3.0/.

Open, and not a target:

- The partition's clock reaches its port registers about 0.28 ns later at
  the slow corner than release 2.0's (mean insertion 1.795 ns against
  1.525 ns), against the plan's target of release 2.0's arrival. The top's
  sign-off with the new views passes; its worst path through a partition pin
  has +0.841 ns of setup (release 2.1: +1.264 ns) and +0.215 ns of hold
  (R19).
- Release 2.1's top leaves a pair half applied when a refused stray line
  start comes shortly before a skewed pair (design review RV21-1); a fix in
  metal on the top is planned, and the integration notes give what the host
  sees.
- Control-logic mutant draws stay near their bar (partition 16 of 20, seed 3:
  15), their survivors shown unobservable at the ports. Flat timing judges
  the paths off the ports. Power comes from a zero-delay simulation, so
  glitch power is not counted.

## Targets and results

Figures are those of run R19 on release 3.0 (the partition of release 3.0
in release 2.1's top) unless the row names another run; release 2.1's or
2.0's figure stands in parentheses where it differs. Release 2.1's top
figures are in [R16](runs/r16-release-2.1-metal-fix.rst), release 2.0's in
[R14](runs/r14-release-2.0-spares.rst).

| target | limit | partition | top | run |
|---|---|---|---|---|
| peak power, typical corner, sign-off workload | 88.5 / 386.0 mW (release 3.0's goals) | 84.1 mW (2.0: 105.6) | 368.3 mW (2.1: 454.2) | R19 sign-off, goals |
| function at the ports against release 2.1, every bench run, cycle by cycle | no difference | 12 of 12 runs equal | 12 of 12 runs equal | R19 `r3-port-compare` |
| partition abstract against release 2.0's: outline, pins, pin shapes, pin order, obstructions | equal | equal (antenna notes only) | | R19 `r3-lef-compare` |
| block GDS against release 2.1's, outside the partition cell | unchanged | | unchanged; top DEF SHA-256 as released | R19 `r3-mask-list`, `release-hashes` |
| setup slack, pix_clk 6.45 ns, slow corner, 5% OCV, 0.2 ns uncertainty | >= 0 | +0.232 ns (2.0: +0.246) | +0.801 ns | R19 sign-off |
| hold slack, fast corner, 0.05 ns uncertainty | >= 0 | +0.050 ns (2.0: +0.048) | +0.072 ns | R19 sign-off |
| flat timing across the levels, every mode, slow and fast | >= 0 | | setup +0.231 ns, hold +0.050 ns (paths off the ports; 2.1: +0.245, +0.047) | R19 own check |
| static IR drop at peak power, typical corner | 0.6% / 1.0% | 0.19% VDD, 0.18% VSS | 0.56% worst (2.1: 0.63%) | R19 sign-off |
| IR drop of both levels at 1.25 x peak power | 2.0% | | 0.851% VDD, 0.927% VSS (2.1: 0.891%, 1.059%) | R19 own check |
| supply current density, every wire and via, at peak | 38.5% of the LEF DC limit | 42.0% of the allowance (VDD Metal1, fast corner; 2.0: 53.6%) | 65.7% of the allowance (VDD Metal1, fast corner; 2.1: 73.8%) | R19 own check |
| clock trunk width, pin to partition roots and first buffers | >= 2 x minimum | pass | pass | R19 own check |
| TopMetal2 spacing where wider than 5 um over 50 um (TM2.bR) | >= 5 um | no TopMetal2 | pass | R19 own check |
| stitched line interval, sustained run | <= 1,024 cycles | | 1,024 | bench `sustained` |
| gain read to write-back | <= 10 cycles | 9 | | bench `sustained` |
| partition latency L_P | 41 | 41 | | LATENCY register, bench |
| both cameras and the overlap apply on the same output line | every case | | every case passes | bench `apply_pair` |
| APPLY reads 1 until both partitions applied, refused and stray line starts | every case | | 15 cases pass on 2.1 and 3.0, 20,073 errors on 2.0 | bench `apply_refused`, `make eco-bench-2.0` |
| window in place at every pointer phase, clamped taps, resets in each entry group | every case | 47 lines and 5 resets pass | | bench `window` (after `edges`) |
| early port registers about their own mean | <= 0.300 ns | | 0.034 ns slow, 0.012 ns fast | R19 own check |
| DRC (no waiver), LVS, router violations | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | R19 sign-off |
| coverage, lines and branches | 90% | 98.9%, 98.7% | 99.3%, 99.2% | R19 sign-off |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 30, 16 (seed 2: 28, 19; seed 3: 27, 15) | 28, 18 (seed 2: 26, 18; seed 3: 27, 18) | R19 sign-off |
| scan shift and capture through every chain | pass | 2 chains of 2,475, 40 spare flops off them | 9 chains, 6 used spare flops on chains 0 and 4, 206 unused off them | R19 own check |
| metal-only fix of release 2.1: cells added, removed, resized, moved; masks; nets rerouted | 0; metal and via only; <= 274 | | 0, 0, 0, 0; Metal1 to Metal5, Via1 to Via4; 271 | R16 sign-off, mask list |
| spare cells: every register within the planned wire distance of an unused spare of every type | 460 um | 10 clusters, 430 cells, none used, worst 450.0 um | 13 clusters, 559 cells, 101 used | R19, R16 spare check |
| cells (synthesized, ceiling) | 54,000 / 36,000 | 24,334 (2.0: 23,940) | 7,925 | R19 sign-off |
| outline (goal at RTL freeze) | 1,371,700 / 6,583,600 um2 | 1,080.00 x 1,270.08 um | 2,250.24 x 2,925.72 um | R19 sign-off |
| partition utilization at the floorplan | 62% | 62.5% (2.0: 61.8%), width kept as release 2.0's | | R19 floorplan |
| die aspect, height over width | 1.3 | | 1.3002 | R03 |

Peak power, with all four cameras at full rate on random texture and every
gain updating, is 84.1 mW a partition and 368.3 mW for the block at the
typical corner in release 3.0, and 459.8 mW for the block at the fast corner
(1.32 V), where the current is highest (R19; release 2.1: 454.2 and 565.1
mW). The current-density figures above are the worse of the two corners;
the tables of both are in the [sign-off tables](doc/signoff_tables.rst)
(run R20).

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
| `make ci` | the landing checks, which `.ci/run` calls: sign-off of lock, design, bench, coverage and mutants for release 3.0's partition and top; the new bench cases of release 1.1 failing on release 1.0 and those of release 2.1 failing on release 2.0; the port comparison of releases 2.1 and 3.0 with its bad case; both levels of release 2.0 through routing with their spares, release 2.1's fix in metal on that top and release 3.0's partition, each with its gate; the floorplan and spare checks, the mask lists, the abstract comparison, equivalence of the final netlists with release 2.0's, 2.1's and 3.0's RTL and the early sign-off |
| `make r3-camera-views r3-gds` | release 3.0: its sources, the partition's synthesis, layout with spares, views and GDS, and the block's GDS from release 2.1's top DEF (`r3-camera-place`, `r3-camera` stop on the way; `r3-paths` gives the worst paths of the new structure, `r3-images` the picture) |
| `make power-estimate`, `make power-breakdown` | the power of a stage database before routing on the sustained run's window (`POWER_ESTIMATE_DB`), and a sign-off power table by unit and class (`POWER_BREAKDOWN_LEVEL`) |
| `make r21-gds` | release 2.1: the cone of the fix, the plan on the spares, the patch and route on release 2.0's routed top, the finishing stage and the GDS |
| `make r2-top` | release 2.0: its sources, the synthesis and layout of the partition with spares, its views, then the top |
| `make top-final`, `make eco-final` | releases 1.0 and 1.1, as released |
| `make handoff` | GDS, LEF, Liberty per corner and per test mode, netlist, SPEF and SDC of both levels of release 3.0 (release 3.0's partition, release 2.1's top with its timing views made again around it), and the sign-off tables, in `build/handoff/3.0/`; `TOP_RELEASE=2.1`, `2.0`, `1.1` or `1.0` gives an earlier release's |
| `make signoff` | every release's levels from a clean checkout to GDS, the full sign-off of the partition and top of 1.0, the top of 1.1, both levels of 2.0, the top of 2.1 and both levels of 3.0, the released builds' SHA-256, equivalence of 2.0's, 2.1's and 3.0's netlists, the fast-corner power runs and the project's own checks for each release, and each release's own checks (2.0: spares and floorplan; 2.1: spare check after the fix, mask list, new bench cases, LEF comparison; 3.0: port comparison, abstract comparison, mask list by cell, floorplan and spare checks, power breakdown), the worst-path excerpts and the sign-off tables |

To keep `make ci` near 30 minutes with release 3.0, the function checks of
releases 1.1, 2.0 and 2.1 (lock, design, bench, coverage and mutants) left it
for `make signoff`: their sources are locked (the lock check compares them),
release 3.0's configurations check the same bench and top RTL, and every
release's full sign-off runs in `make signoff` (131 minutes in run R20). A
clean-clone run of `.ci/run` took 23 minutes at b30890b, beside the run R20.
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
- [Sign-off tables](doc/signoff_tables.rst): current density, IR drop, clock trunk and TopMetal2 spacing of release 3.0 in run R20
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each
- [Runs](runs/runs.rst): the run table, a record of each run that decided something, and the worst paths
- [Testbench](tb/README.rst): as released in 1.0; release 1.1 adds the `apply_pair` run by the patch in eco/, release 2.0 the cases against the mutant survivors and the `delays` run by the patch in eco/2.0, release 2.1 the `apply_refused` run by the patch in eco/2.1, and release 3.0 the `window` run and its survivor table by the patch in eco/3.0 (the notes as patched are in `build/r3/src/tb/README.rst` after `make r3-sources`)
- Pictures: release 3.0's [partition with the window's flops and gates marked](doc/images/nrfe_camera_3.0_window.png); spare cells as placed in release 2.0's [partition](doc/images/nrfe_camera_2.0_spares.png) and [top](doc/images/nrfe_top_2.0_spares.png); release 2.1's fix: [routed top](doc/images/nrfe_top_2.1_routed.png) and [rerouted nets and used spares](doc/images/nrfe_top_2.1_eco.png)
