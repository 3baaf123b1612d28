include = ["signoff/nrfe_top.limits.toml", "signoff/nrfe_top.common.toml"]
design = "design.json"

# The power, IR and current-density figures are taken at the typical corner and,
# for the current-density table, again at the fast corner (1.32 V), which draws the most current.
[vars]
power_corner = "typ_1p20V_25C"
camera_report = "build/signoff/nrfe_camera/report.json"
camera_dir = "build/nrfe_camera"

[files]
synth = "build/nrfe_top/synth/nrfe_top.v"
def = "build/nrfe_top/final/nrfe_top.def"
gds = "build/nrfe_top/final/nrfe_top.gds"

