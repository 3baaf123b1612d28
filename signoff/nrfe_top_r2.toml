include = ["signoff/nrfe_top.limits.toml", "signoff/nrfe_top.common.toml"]
design = "eco/2.0/design.json"

# Release 2.0: the top of release 1.1 placed and routed again with spare
# cells, around the partition of release 2.0
[vars]
power_corner = "typ_1p20V_25C"
camera_report = "build/signoff/nrfe_camera_r2/report.json"
camera_dir = "build/nrfe_camera_r2"

[files]
synth = "build/nrfe_top_r2/synth/nrfe_top.v"
def = "build/nrfe_top_r2/final/nrfe_top.def"
gds = "build/nrfe_top_r2/final/nrfe_top.gds"

# DROP-IN FOR RELEASE 1.1
[frozen]
start = "build/nrfe_top_eco/final/nrfe_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 replaces the top of release 1.1 in the chip floorplan unchanged"
