include = ["signoff/nrfe_camera.limits.toml", "signoff/nrfe_camera.common.toml"]
design = "eco/4.0/nrfe_camera.json"

# Release 4.0: the two-tap partition, hardened again at its own outline
[vars]
power_corner = "typ_1p20V_25C"

[files]
synth = "build/nrfe_camera_r4/synth/nrfe_camera.v"
def = "build/nrfe_camera_r4/final/nrfe_camera.def"
gds = "build/nrfe_camera_r4/final/nrfe_camera.gds"
