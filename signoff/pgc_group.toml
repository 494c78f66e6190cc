# Socket-group partition pgc_group
include = "signoff/pgc_group.limits.toml"
design = "designs/pgc_group.json"

# The layout is the post-route repair's (variant eco); -D variant=base reads the routed
# layout before it
[vars]
variant = "eco"

[files]
synth = "build/pgc_group/results/ihp-sg13g2/pgc_group/base/1_2_yosys.v"
odb = "build/pgc_group/results/ihp-sg13g2/pgc_group/$variant/6_final.odb"
gds = "build/pgc_group/results/ihp-sg13g2/pgc_group/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pgc_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pgc_group_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The top's sensor, simulated by its model where the group is tested in the top's bench
[[macro]]
name = "thermal_sensor"
model = ["tb/thermal_sensor_model.sv"]

# Socket ports: the die's 4.6 ns plus the top's route from the group edge to the pad
[[timing.port]]
name = "skt_*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 60

# Spine-side ports: one budget a class, from flat timing of the group's four copies in the top
[[timing.port]]
name = "vec_*"
modes = ["func"]
input_ns = [-0.05, 1.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.05, 1.45]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pat_rst_n"
modes = ["func"]
input_ns = [0.7, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.05, 2.55]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["cfg_ack", "cfg_error", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 3.05]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [-0.25, 0.95]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.1, 5.2]
output_ns = [0.1, 5.2]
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
input_ns = [-0.05, 1.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.05, 1.45]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pat_rst_n"
modes = ["shift"]
input_ns = [0.7, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["shift"]
input_ns = [0.05, 2.55]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["cfg_ack", "cfg_error", "cfg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 3.05]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "evt_*"
modes = ["shift"]
output_ns = [-0.25, 0.95]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*", "test_mode"]
modes = ["shift"]
input_ns = [0.1, 17.8]
output_ns = [0.1, 17.8]
driver = "sg13g2_buf_4"
load_ff = 20

# scan_en, at the top's arrival in flat timing
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.1, 27.5]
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
