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

# No [frozen] table and no ECO figure goals: release 3.0 makes no change at
# the top, so there is no ECO to freeze, and a comparison of the final DEF
# with itself could not fail. make release-hashes (the DEF's SHA-256 as
# recorded for release 2.1) and make r3-mask-list (the block GDS differs
# from release 2.1's only inside the partition cell) show that the top is
# release 2.1's.

# POWER
# Release 3.0's target for the top, against 454.2 mW in release 2.1: four
# partitions at 88.5 mW instead of 105.6 mW
[[goal]]
figure = "power_mw"
max = 386.0
