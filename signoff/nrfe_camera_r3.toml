include = ["signoff/nrfe_camera.limits.toml", "signoff/nrfe_camera.common.toml"]
design = "eco/3.0/nrfe_camera.json"

# Release 3.0: the partition built again from its base layers for lower
# power, under release 2.1's routed top
[vars]
power_corner = "typ_1p20V_25C"

[files]
synth = "build/nrfe_camera_r3/synth/nrfe_camera.v"
def = "build/nrfe_camera_r3/final/nrfe_camera.def"
gds = "build/nrfe_camera_r3/final/nrfe_camera.gds"

# DROP-IN UNDER RELEASE 2.1'S TOP
[frozen]
start = "build/nrfe_camera_r2/final/nrfe_camera.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0's partition drops into the routed top of release 2.1, whose DEF is used unchanged, so its ports, pins, pin order and outline stay those of release 2.0's partition"

# POWER
# Release 3.0's target for the partition, against 105.6 mW in release 2.0
[[goal]]
figure = "power_mw"
max = 88.5
