include = ["signoff/nrfe_camera.limits.toml", "signoff/nrfe_camera.common.toml"]
design = "designs/nrfe_camera.json"

# The power, IR and current-density figures are taken at the typical corner and,
# for the current-density table, again at the fast corner (1.32 V), which draws the most current.
[vars]
power_corner = "typ_1p20V_25C"

[files]
synth = "build/nrfe_camera/synth/nrfe_camera.v"
def = "build/nrfe_camera/final/nrfe_camera.def"
gds = "build/nrfe_camera/final/nrfe_camera.gds"
