include = ["signoff/nrfe_top.limits.toml", "signoff/nrfe_top.common.toml"]
design = "$design"

# Release 1.1: the functional ECO of the APPLY pair window on the routed top of release 1.0
[vars]
design = "eco/design.json"       # eco/bench_release_1.0.json runs the new bench on the RTL of release 1.0
power_corner = "typ_1p20V_25C"
camera_report = "build/signoff/nrfe_camera/report.json"
camera_dir = "build/nrfe_camera"

[files]
synth = "build/nrfe_top_eco/synth/nrfe_top.v"
def = "build/nrfe_top_eco/final/nrfe_top.def"
gds = "build/nrfe_top_eco/final/nrfe_top.gds"

# FROZEN AGAINST RELEASE 1.0
# Only new cells take sites: every cell of the routed top of 1.0 stays
# where it was, and the ports, their pins and order and the outline stay.
[frozen]
start = "build/nrfe_top/final/nrfe_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_11150_", "_11155_", "_11156_", "_11159_", "_11162_", "_11165_", "_11197_", "_11198_", "_11199_",
          "hold3785", "hold3789", "hold4505", "hold4633", "hold4635", "hold4661", "hold4870"]
reason = "the gates of the old next-state logic of the pair windows' open flags and of the partitions' apply marks, and the hold buffers on their inputs, which the patch leaves with no load and removes"

# ECO FIGURES
# 14 history counter flops, 59 gates of the new cones, and the buffers that
# repair puts on the new paths (3 for fanout, 16 for hold in the first run)
[[goal]]
figure = "cells_added"
max = 100

# The 16 cells that the frozen table names
[[goal]]
figure = "cells_removed"
max = 16

# Repair sizes only new cells, and every cell of 1.0 is locked while the new
# ones are legalized.
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The new cells' nets, the clock leaves, resets and scan enables that take the
# new flops, the chain hops around them, and the nets of the removed gates
[[goal]]
figure = "nets_rerouted"
max = 200
