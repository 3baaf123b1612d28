include = ["signoff/nrfe_top.limits.toml", "signoff/nrfe_top.common.toml"]
design = "eco/4.0/design.json"

# Release 4.0: the top hardened again around the two-tap partition
[vars]
power_corner = "typ_1p20V_25C"
camera_report = "build/signoff/nrfe_camera_r4/report.json"
camera_dir = "build/nrfe_camera_r4"

[files]
synth = "build/nrfe_top_r4/synth/nrfe_top.v"
def = "build/nrfe_top_r4/final/nrfe_top.def"
gds = "build/nrfe_top_r4/final/nrfe_top.gds"

# OUTLINE
# Derived from the two-tap partition: 2,130.24 x 2,770.74 um, 1.3007 times
# as tall as wide. The locked goal of release 3.x's outline stays as a
# ceiling.
[[goal]]
figure = "die_area_um2"
max = 5902400

# POWER
# Release 4.0's goal for the block: four partitions at their 77.0 mW goal and
# the top's own 31.7 mW of release 3.0
[[goal]]
figure = "power_mw"
max = 340.0
