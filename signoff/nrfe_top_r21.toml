include = ["signoff/nrfe_top.limits.toml", "signoff/nrfe_top.common.toml"]
design = "$design"

# Release 2.1: the metal-only ECO of the APPLY verdict on the routed top of
# release 2.0, with the top's spare cells, around release 2.0's partition
[vars]
design = "eco/2.1/design.json"       # eco/2.1/bench_release_2.0.json runs the new bench on the RTL of release 2.0
power_corner = "typ_1p20V_25C"
camera_report = "build/signoff/nrfe_camera_r2/report.json"
camera_dir = "build/nrfe_camera_r2"

[files]
synth = "build/nrfe_top_r21/synth/nrfe_top.v"
def = "build/nrfe_top_r21/final/nrfe_top.def"
gds = "build/nrfe_top_r21/final/nrfe_top.gds"

# FROZEN AGAINST RELEASE 2.0
[frozen]
start = "build/nrfe_top_r2/final/nrfe_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "release 2.1 changes release 2.0's routed top in the metal layers alone: every cell, spares and fill included, keeps its master and place, so only the metal and via masks change, and the top drops into the chip floorplan of release 2.0 unchanged"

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
# specification derives them (Fix in metal): 101 new nets on the used
# spares' outputs, 118 nets whose pins change, 21 removed with the retired
# outputs and 34 beside the used spares' outputs. make r21-patch writes the
# list, and net_diff fails on any other net.
[[goal]]
figure = "nets_rerouted"
max = 274
