# Socket-group partition pgc_group, 133 MHz grade
include = "signoff/pgc_group_133.limits.toml"
design = "designs/pgc_group_133.json"

# The layout is the antenna ECO's (variant antenna), on the post-route repair's; -D
# variant=eco reads the repair's layout and -D variant=base the routed layout before it
[vars]
variant = "antenna"

[files]
synth = "build/pgc_group_133/results/ihp-sg13g2/pgc_group/base/1_2_yosys.v"
odb = "build/pgc_group_133/results/ihp-sg13g2/pgc_group/$variant/6_final.odb"
gds = "build/pgc_group_133/results/ihp-sg13g2/pgc_group/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pgc_group_133_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pgc_group_133_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The top's sensor, simulated by its model where the group is tested in the top's bench
[[macro]]
name = "thermal_sensor"
model = ["build/eco/thermal_peak/tb/thermal_sensor_drive.sv", "build/eco/thermal_peak/tb/thermal_sensor_model.sv"]

# Socket ports: the die's 4.6 ns plus the top's route from the group edge to the pad
[[timing.port]]
name = "skt_*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 60

# Spine-side ports: one budget a class, from flat timing of the group's four copies in the top at 7.5 ns
[[timing.port]]
name = "vec_*"
modes = ["func"]
input_ns = [-0.05, 1.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [-0.05, 1.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pat_rst_n"
modes = ["func"]
input_ns = [0.45, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["cfg_ack", "cfg_error", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 2.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [-0.25, 0.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.05, 5.4]
output_ns = [0.05, 4.35]
driver = "sg13g2_buf_4"
load_ff = 20

# Every other pin, which leaves the clock
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 0.95]
driver = "sg13g2_buf_4"
load_ff = 20

# Shift mode at 25 MHz: the same socket and spine-side budgets, and the scan ports from flat
# timing in shift
[[timing.port]]
name = "skt_*"
modes = ["shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 60

[[timing.port]]
name = "vec_*"
modes = ["shift"]
input_ns = [-0.05, 1.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [-0.05, 1.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pat_rst_n"
modes = ["shift"]
input_ns = [0.45, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["cfg_ack", "cfg_error", "cfg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 2.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "evt_*"
modes = ["shift"]
output_ns = [-0.25, 0.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*", "test_mode"]
modes = ["shift"]
input_ns = [0.05, 17.8]
output_ns = [0.05, 17.8]
driver = "sg13g2_buf_4"
load_ff = 20

# scan_en, at the top's arrival in flat timing
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.05, 27.5]
driver = "sg13g2_buf_4"
load_ff = 20

# Every other pin, as in functional mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 0.95]
driver = "sg13g2_buf_4"
load_ff = 20

# The group's reset comes synchronized from the top and it has no other test-only logic
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the group takes its reset from the top's synchronizer, whose bypass test_mode drives at the top; the port keeps the group's test interface the same as the top's"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement; the RTL declares the ports with the outputs tied low"

# A group at the workload, typical corner: release 1.2's 7.0 mW target scaled by 8.5/7.5
[[goal]]
figure = "power_mw"
max = 7.9
