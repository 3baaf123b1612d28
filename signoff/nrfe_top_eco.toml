include = ["signoff/nrfe_top.limits.toml", "signoff/nrfe_top.common.toml"]
design = "eco/design.json"

# Release 1.1: the functional ECO of the APPLY pair window on the routed top of release 1.0
[vars]
power_corner = "typ_1p20V_25C"
camera_report = "build/signoff/nrfe_camera/report.json"

[files]
synth = "build/nrfe_top_eco/synth/nrfe_top.v"
def = "build/nrfe_top_eco/final/nrfe_top.def"
gds = "build/nrfe_top_eco/final/nrfe_top.gds"
