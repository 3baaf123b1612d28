include = ["signoff/nrfe_camera.limits.toml", "signoff/nrfe_camera.common.toml"]
design = "eco/4.0/nrfe_camera.json"

# Release 4.1: release 4.0's two-tap partition with one buffer at the
# scan_en pin, an ECO on its routed layout
[vars]
power_corner = "typ_1p20V_25C"

[files]
synth = "build/nrfe_camera_r4/synth/nrfe_camera.v"
def = "build/nrfe_camera_r41/final/nrfe_camera.def"
gds = "build/nrfe_camera_r41/final/nrfe_camera.gds"

# FROZEN AGAINST RELEASE 4.0
# The buffer takes the place of one filler cell beside the pin; the pin's
# net and the net behind the buffer are routed again.
[frozen]
start = "build/nrfe_camera_r4/final/nrfe_camera.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "release 4.1 adds one buffer between the scan_en pin and the tree behind it, in place of a filler cell beside the pin, and moves no other cell, so the partition drops into release 4.0's floorplan unchanged"

[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2

# OUTLINE
# Release 4.0's: 1,020.00 x 1,190.70 um. The locked goal of release 3.x's
# outline stays as a ceiling.
[[goal]]
figure = "die_area_um2"
max = 1214600

# POWER
# Release 4.0's goal for the partition, kept
[[goal]]
figure = "power_mw"
max = 77.0
