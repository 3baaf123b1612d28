include = ["signoff/nrfe_top.limits.toml", "signoff/nrfe_top.common.toml"]
design = "$design"

# Release 3.2: release 3.1's top with the "pixel domain in reset" flag held
# until the pixel domain has left reset, laid out again around release 3.0's
# partition, with scan_en timed in capture
[vars]
design = "eco/3.2/design.json"       # eco/3.2/bench_release_3.1.json runs the new bench on the RTL of release 3.1
power_corner = "typ_1p20V_25C"
camera_report = "build/signoff/nrfe_camera_r3/report.json"
camera_dir = "build/nrfe_camera_r3"

[files]
synth = "build/nrfe_top_r32/synth/nrfe_top.v"
def = "build/nrfe_top_r32/final/nrfe_top.def"
gds = "build/nrfe_top_r32/final/nrfe_top.gds"

# CLOCK DOMAIN CROSSINGS
# The "pixel domain in reset" flag: the pixel side's released-reset count,
# brought into pclk
[[crossing]]
scheme = "synchroniser"
from = ["pixel_released"]
reason = "the last of three pix_clk flops that count the edges after the crossing's reset releases, a level that changes only at a reset and its release, through sync_2ff into pclk"

# POWER
# Release 3.0's goal for the block, kept
[[goal]]
figure = "power_mw"
max = 386.0
