include = ["signoff/nrfe_top.limits.toml", "signoff/nrfe_top.common.toml"]
design = "eco/4.0/design.json"

# Release 4.0: the top hardened again around the two-tap partition
[vars]
power_corner = "typ_1p20V_25C"
camera_report = "build/signoff/nrfe_camera_r4/report.json"
camera_dir = "build/nrfe_camera_r4"

[files]
synth = "build/nrfe_top_r4/synth/nrfe_top.v"
def = "build/nrfe_top_r4/final/nrfe_top.def"
gds = "build/nrfe_top_r4/final/nrfe_top.gds"
