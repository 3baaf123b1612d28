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

<img src="doc/images/nrfe_top_3.2_routed.png" alt="nrfe_top of release 3.2, routed" width="280">

## Status

Two releases are current, one of each variant: 3.2 (four-tap resampling)
and 4.1 (the two-tap variant, L_P 40; specification, Release 4.0). Both
keep their predecessor's RTL (3.1, 4.0) but for one mend at the top: the
"pixel domain in reset" flag stays set until the pixel domain has left
reset, so a pixel-domain request made before `pix_clk` has run ends with
`pslverr` instead of holding the APB bus (interface, STATUS). Both time
`scan_en` in capture (0 to 9 ns at the south pin, 0 to 15 ns at the
partition's pin; specification, Timing budgets). Release 3.2 keeps release
3.0's partition unchanged and lays out its top again; release 4.1's
partition is release 4.0's with one buffer at its `scan_en` pin (an ECO on
the routed layout), and its top is laid out again. Each new top's abstract
equals its predecessor's in outline and pins.

R26 laid out and ran both releases in the working tree (the port buffer,
pin and power-up trials are in its record). The release run R27, `make
signoff` with the release bars from a clean checkout of commit 8677343,
gave SIGNOFF PASS at all four levels (`nrfe_camera_r3`, `nrfe_top_r32`,
`nrfe_camera_r41`, `nrfe_top_r41`), built every level equal by SHA-256 to
R26's and found release 3.0's and 4.0's partitions as released, with
every project check of both releases passing and every bad input failing
as it must: exit 0 in 158 minutes, beside a CI run (run record R27).

The earlier releases (1.0, 1.1, 2.0, 2.1, 3.0, 3.1, 4.0) were signed off at
their own commits under the limits then locked (run records R01 to R25) and
are superseded. Their flows, ECO scripts and patches stay in flow/ and eco/,
outside `make ci` and `make signoff`, and run at commit bbd5766: `make
signoff` there rebuilds and signs off all of them (R25 ran it at faa821b;
the commits up to bbd5766 change documents, `make ci` and report
scripts). They time `scan_en`
nowhere, so they do not meet the locked limits' `scan_en` entry that came
after them. Each release's changes, runs and drop-in notes are in the
[release notes](doc/release_notes.rst).

Open, and not a target:

- Release 4.1's partition keeps release 4.0's open points: one SRAM
  (`gain_bank_odd`) is clocked 0.05 ns after its capture registers at the
  sign-off's derated timing (design review RV31-4), its worst path is the
  reset's recovery from its pin (+0.096 ns), and its mean clock arrival is
  1.661 ns against release 2.0's 1.525 ns (PW-4).
- Release 3.2's partition keeps release 3.0's: its port registers are
  clocked about 0.28 ns later than release 2.0's (R19).
- A `pix_clk` that stops after the pixel domain has left reset is not seen
  by the flag; a pixel-domain transfer then waits until it runs again
  (integration notes, Known limitations; design review RP-7).
- A camera that sends line starts less than 108 cycles apart (107 in
  release 4.1) keeps its view's window open and APPLY at 1 meanwhile.
- Control-logic mutant draws stay near their bar, their survivors not all
  traced. Flat timing judges the paths off the ports. Power comes from a
  zero-delay simulation, so glitch power is not counted.

## Targets and results

Every figure comes from the release run R27 (clean checkout of commit 8677343)
unless a row names R26, which ran the same builds. A slash separates the partition from the top (or the block,
for power).

| target | limit | release 3.2 | release 4.1 |
|---|---|---|---|
| peak power, typical corner | 3.x: 88.5 / 386.0 mW; 4.x: 77.0 / 340.0 mW | 84.1 / 369.3 mW | 72.6 / 321.4 mW |
| setup, hold slack (slow, fast corner, 5% OCV) | >= 0 | +0.232, +0.050 / +0.165, +0.065 ns | +0.096, +0.062 / +0.567, +0.071 ns |
| `scan_en` in capture, at the partition's pin | share 0 to 15 ns | 1.07 to 13.80 ns | 0.91 to 14.31 ns |
| flat timing across the levels | >= 0 | +0.231 setup, +0.050 hold ns | +0.379 setup, +0.066 hold ns |
| IR drop of both levels at 1.25 x peak | 2.0% | 0.770% VDD, 0.883% VSS | 0.731% VDD, 0.839% VSS |
| current density at peak (fast corner) | 38.5% of the LEF DC limit | 42.0% / 85.8% of the allowance | 41.4% / 57.8% of the allowance |
| clock trunk width, TopMetal2 spacing | >= 2 x minimum, >= 5 um | pass | pass |
| stitched line interval, `sustained` | <= 1,024 cycles | 1,024 | 1,024 |
| gain read to write-back, `sustained` | <= 10 cycles | 9 | 9 |
| partition latency L_P | 3.x: 41; 4.x: 40 | 41 | 40 |
| early port registers about their mean | <= 0.300 ns | 0.019 slow, 0.009 fast ns | 0.031 slow, 0.019 fast ns |
| DRC (no waiver), LVS, router violations | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 |
| coverage, lines and branches | 90% | 98.9%, 98.7% / 99.3%, 99.2% | 98.9%, 98.7% / 99.3%, 99.2% |
| mutants caught, all and control logic | 26 of 30, 14 of 20 | 30, 16 / 28, 18 | 30, 16 / 29, 18 |
| scan shift and capture, every chain | pass | 2 chains of 2,475 / 9 chains (R26) | 2 chains of 2,131 / 9 chains (R26) |
| synthesized cells (ceiling) | 54,000 / 36,000 | 24,334 / 7,963 | 17,126 / 7,969 |
| outline | 3.x: 1,371,700 / 6,583,600 um2; 4.x: 1,214,600 / 5,902,400 um2 | 1,080.00 x 1,270.08 / 2,250.24 x 2,925.72 um | 1,020.00 x 1,190.70 / 2,130.24 x 2,770.74 um |
| die aspect, height over width | 1.3 | 1.3002 | 1.3007 |

## Commands

| command | what it does |
|---|---|
| `make ci` | the CI test, called by `.ci/run`: function sign-off of both new tops and the partitions' benches, the new bench cases failing on releases 3.1 and 4.0, both releases through routing with gates, floorplan, abstract, spare and drop-in checks, equivalence and early sign-off |
| `make signoff` | both releases from a clean checkout to GDS, the sign-off of their four levels, the released builds' SHA-256, equivalence and each release's own checks with their bad inputs |
| `make r32-gds`, `make r41-gds` | release 3.2's or release 4.1's levels to GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and sign-off tables of release 3.2 in `build/handoff/3.2/`; `TOP_RELEASE=4.1` gives release 4.1's in `build/handoff/4.1/` |

`make ci` is kept near 30 minutes by running both releases' layouts beside
the function checks of the new tops and leaving the sign-off of the layouts
to `make signoff`. A clean-clone run of `.ci/run` took 27.5 minutes alone at
0c80efd, and 51 minutes at 8677343 beside the release run R27 on the same
cores. `make signoff` runs the four sign-offs in two lanes of seven
threads (R27: 158 minutes from an empty build/, beside a CI run).
The project needs the `signoff` command installed, and only its SIGNOFF PASS
signs the design off. Every result is rebuilt in `build/` from the
committed files.

## Tools

The synthesis, layout, simulation and equivalence tools, their versions and
the step each runs are in [tools/README.rst](tools/README.rst). OpenROAD,
KLayout and Verilator, the machine's open-source tools, do the rest.

## Documents

- [Specification](doc/specification.rst): the plan with its arithmetic, schedules, floorplan, clocking and budgets
- [Interface](doc/interface.rst): ports, registers and the outcome where requests meet
- [Integration notes](doc/integration.rst): views, pins, supply taps, clock, budgets, resets, test and known limitations
- [Sign-off tables](doc/signoff_tables.rst): current density, IR drop, clock trunk and TopMetal2 spacing of release 3.2, both corners, and [of release 4.1](doc/signoff_tables_4.1.rst) (R27)
- [Design review](doc/design_review.rst): findings with the test or run that covers each
- [Release notes](doc/release_notes.rst): each release's changes, runs, pictures and open points
- [Runs](runs/runs.rst): run table, run records and worst paths
- [Testbench](tb/README.rst): as released in 1.0, later runs added by patches in eco/
