include = ["signoff/nrfe_top.limits.toml", "signoff/nrfe_top.common.toml"]
design = "$design"

# Release 3.1: the metal-only ECO of the marking restart on release 2.1's
# routed top (the top of release 3.0), with the top's spare cells, around
# release 3.0's partition
[vars]
design = "eco/3.1/design.json"       # eco/3.1/bench_release_3.0.json runs the new bench on the RTL of release 3.0
power_corner = "typ_1p20V_25C"
camera_report = "build/signoff/nrfe_camera_r3/report.json"
camera_dir = "build/nrfe_camera_r3"

[files]
synth = "build/nrfe_top_r31/synth/nrfe_top.v"
def = "build/nrfe_top_r31/final/nrfe_top.def"
gds = "build/nrfe_top_r31/final/nrfe_top.gds"

# FROZEN AGAINST RELEASE 2.1
[frozen]
start = "build/nrfe_top_r21/final/nrfe_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "release 3.1 changes release 2.1's routed top, which release 3.0 keeps, in the metal layers alone: every cell, spares and fill included, keeps its master and place, so only the metal and via masks of the top cell change, and the block drops into the chip floorplan of release 3.0 unchanged"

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

# The nets that the patch names and those it frees for pin access, as the
# specification derives them (Fix in metal, release 3.1). make r31-patch
# writes the list, and net_diff fails on any other net.
[[goal]]
figure = "nets_rerouted"
max = 21

# POWER
# Release 3.0's goal for the block, kept
[[goal]]
figure = "power_mw"
max = 386.0
