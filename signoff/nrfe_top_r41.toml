include = ["signoff/nrfe_top.limits.toml", "signoff/nrfe_top.common.toml"]
design = "$design"

# Release 4.1: release 4.0's top with the "pixel domain in reset" flag held
# until the pixel domain has left reset, laid out again around release 4.0's
# two-tap partition, with scan_en timed in capture
[vars]
design = "eco/4.1/design.json"       # eco/4.1/bench_release_4.0.json runs the new bench on the RTL of release 4.0
power_corner = "typ_1p20V_25C"
camera_report = "build/signoff/nrfe_camera_r41/report.json"
camera_dir = "build/nrfe_camera_r41"

[files]
synth = "build/nrfe_top_r41/synth/nrfe_top.v"
def = "build/nrfe_top_r41/final/nrfe_top.def"
gds = "build/nrfe_top_r41/final/nrfe_top.gds"

# OUTLINE
# Derived from the two-tap partition: 2,130.24 x 2,770.74 um, 1.3007 times
# as tall as wide. The locked goal of release 3.x's outline stays as a
# ceiling.
[[goal]]
figure = "die_area_um2"
max = 5902400

# CLOCK DOMAIN CROSSINGS
# The "pixel domain in reset" flag: the pixel side's released-reset count,
# brought into pclk
[[crossing]]
scheme = "synchroniser"
from = ["pixel_released"]
reason = "the last of three pix_clk flops that count the edges after the crossing's reset releases, a level that changes only at a reset and its release, through sync_2ff into pclk"

# POWER
# Release 4.0's goal for the block, kept: four partitions at their 77.0 mW
# goal and the top's own 31.7 mW of release 3.0
[[goal]]
figure = "power_mw"
max = 340.0
