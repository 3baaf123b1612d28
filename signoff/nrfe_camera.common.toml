# Modes, port budgets, macros and power of the partition, shared by
# release 1.0 (nrfe_camera.toml) and release 2.0 (nrfe_camera_r2.toml)
[[mode]]
name = "func"
sdc = ["constraints/nrfe_camera/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nrfe_camera/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nrfe_camera/capture.sdc"]

# Scan data in the test modes, from the top's chain registers
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["shift", "capture"]

# Partition port budgets, from the top's register stages at the pin edge
[[timing.port]]
name = ["cam_*", "cfg_*", "out_*", "pix_rst_n", "scan_in*", "scan_out*"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

# Clock port
# Scan enable in capture, where no case analysis holds it: the top's 9 ns
# at its south pin plus up to 6 ns for the top's tree to this pin
# (specification, Clocks, resets and modes)
[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["capture"]

[[timing.port]]
name = ["pix_clk"]
driver = "sg13g2_buf_4"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "a partition port of the plan for the test controller; the partition has no reset synchronizer or test multiplexer of its own, so no cell reads it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

[power]
corner = "$power_corner"
mode = "func"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
