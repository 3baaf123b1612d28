# Modes, port budgets, crossings, macros and power of the top, shared by
# release 1.0 (nrfe_top.toml), the ECO of release 1.1 (nrfe_top_eco.toml)
# and release 2.0 (nrfe_top_r2.toml)
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/nrfe_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nrfe_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nrfe_top/capture.sdc"]

# The locked port budgets again in the test modes
[[timing.port]]
name = ["cam0_*", "cam1_*", "cam2_*", "cam3_*"]
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["shift", "capture"]

[[timing.port]]
name = ["view_a_*", "view_b_*"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["shift", "capture"]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["shift", "capture"]

# Scan data outside shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["func", "capture"]

# Clocks and resets
[[timing.port]]
name = ["pix_clk", "pclk", "pix_rst_n", "presetn"]
driver = "sg13g2_buf_4"

# Port registers clocked early for the port budgets (design review DR-9)
[[timing.offset]]
name = ["g_camera_pipe*.u_camera_pipe.port_*", "u_stitcher_*.view_*"]
reason = "the west and east port registers are tapped early from the trunk, within 300 ps of their own mean, because registers balanced to the partitions' 1.56 ns insertion delay would miss the 3.2 ns output budget; paths to the partition-balanced registers cross a register stage of their own"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB3 byte address bits below the 32-bit word, which the interface specification ignores"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "other"
from = ["pix_rst_n", "presetn"]
modes = ["capture", "shift"]
reason = "the test modes take the raw resets past the synchronizers to every clear, as the plan requires; both are held still while the clocks run"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through reset_sync in each clock that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_bridge.request", "u_config_bridge.acknowledge"]
reason = "the four-phase handshake of the configuration crossing, each level through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_config_bridge.request_write", "u_config_bridge.request_wdata", "u_config_bridge.request_addr"]
reason = "request payload, loaded before the request rises and held until the acknowledge returns; the pixel side loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_bridge.response_error", "u_config_bridge.response_rdata"]
reason = "response payload, loaded before the acknowledge rises and held until the request falls; the pclk side loads it on the synchronized acknowledge"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "nrfe_camera"
lef = "$camera_dir/views/nrfe_camera.lef"
gds = "$camera_dir/final/nrfe_camera.gds"
lib = { slow = "$camera_dir/views/nrfe_camera_slow.lib", typical = "$camera_dir/views/nrfe_camera_typ.lib", fast = "$camera_dir/views/nrfe_camera_fast.lib" }
report = "$camera_report"

[[inserted]]
hold = { scan_en = 0, "u_camera*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

[power]
corner = "$power_corner"
mode = "func"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
