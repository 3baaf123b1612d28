include = ["signoff/nrfe_camera.limits.toml", "signoff/nrfe_camera.common.toml"]
design = "eco/2.0/nrfe_camera.json"

# Release 2.0: the partition placed and routed again with spare cells
[vars]
power_corner = "typ_1p20V_25C"

[files]
synth = "build/nrfe_camera_r2/synth/nrfe_camera.v"
def = "build/nrfe_camera_r2/final/nrfe_camera.def"
gds = "build/nrfe_camera_r2/final/nrfe_camera.gds"

# DROP-IN FOR RELEASE 1.0
[frozen]
start = "build/nrfe_camera/final/nrfe_camera.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 replaces the partition of release 1.x in the chip floorplan unchanged"
