include = ["signoff/nrfe_camera.limits.toml", "signoff/nrfe_camera.common.toml"]
design = "eco/4.0/nrfe_camera.json"

# Release 4.0: the two-tap partition, hardened again at its own outline
[vars]
power_corner = "typ_1p20V_25C"

[files]
synth = "build/nrfe_camera_r4/synth/nrfe_camera.v"
def = "build/nrfe_camera_r4/final/nrfe_camera.def"
gds = "build/nrfe_camera_r4/final/nrfe_camera.gds"

# OUTLINE
# Derived by the floorplan script for the two-tap partition: 1,020.00 x
# 1,190.70 um at 60.8% at the floorplan. The locked goal of release 3.x's
# outline stays as a ceiling.
[[goal]]
figure = "die_area_um2"
max = 1214600

# POWER
# Release 4.0's goal for the partition, from release 3.0's breakdown with
# two taps (73.2 mW estimated, 84.1 mW in release 3.0)
[[goal]]
figure = "power_mw"
max = 77.0
