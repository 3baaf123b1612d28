include = ["signoff/nrfe_top.limits.toml", "signoff/nrfe_top.common.toml"]
design = "eco/3.0/design.json"

# Release 3.0: the routed top of release 2.1, unchanged, around release
# 3.0's partition
[vars]
power_corner = "typ_1p20V_25C"
camera_report = "build/signoff/nrfe_camera_r3/report.json"
camera_dir = "build/nrfe_camera_r3"

[files]
synth = "build/nrfe_top_r21/synth/nrfe_top.v"
def = "build/nrfe_top_r21/final/nrfe_top.def"
gds = "build/nrfe_top_r3/final/nrfe_top.gds"

# FROZEN AGAINST RELEASE 2.1
[frozen]
start = "build/nrfe_top_r21/final/nrfe_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "release 3.0 changes the partition alone and takes release 2.1's routed top DEF as it is, so every cell of the top keeps its master and place, no mask of the top cell changes, and the top drops into the chip floorplan of release 2.1 unchanged"

# ECO FIGURES
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# POWER
# Release 3.0's target for the top, against 454.2 mW in release 2.1: four
# partitions at 88.5 mW instead of 105.6 mW
[[goal]]
figure = "power_mw"
max = 386.0
