# Top level pgc_top, 133 MHz grade
include = "signoff/pgc_top_133.limits.toml"
design = "designs/pgc_top_133.json"

# The layout is the scan enable hold repair's (variant scan_hold) on the antenna ECO's
# (variant antenna: the post-route repair's with a diode beside each gate that the stricter
# antenna deck marks), synthesized in the base run; the group's views; -D NAME=VALUE reads
# others
[vars]
variant = "scan_hold"
group_lef = "build/pgc_group_133/results/ihp-sg13g2/pgc_group/base/pgc_group.lef"
group_gds = "build/pgc_group_133/results/ihp-sg13g2/pgc_group/antenna/6_final.gds"
group_views = "build/pgc_group_133/views"

[files]
synth = "build/pgc_top_133/results/ihp-sg13g2/pgc_top/base/1_2_yosys.v"
odb = "build/pgc_top_133/results/ihp-sg13g2/pgc_top/$variant/6_final.odb"
gds = "build/pgc_top_133/results/ihp-sg13g2/pgc_top/$variant/6_final.gds"

# Release 1.2's die, rows and ports, which the grade keeps so that the chip takes either grade
[frozen]
start = "flow/pgc_top_133/pgc_top_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/pgc_top_133_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pgc_top_133_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_slow.lib", typical = "views/thermal_sensor_typ.lib", fast = "views/thermal_sensor_fast.lib" }
# The bench drives the sensor's result at a chosen edge through its own package
model = ["build/eco/thermal_peak/tb/thermal_sensor_drive.sv", "build/eco/thermal_peak/tb/thermal_sensor_model.sv"]

[[macro]]
name = "pgc_group"
lef = "$group_lef"
gds = "$group_gds"
lib = { slow = "$group_views/pgc_group_slow.lib", typical = "$group_views/pgc_group_typ.lib", fast = "$group_views/pgc_group_fast.lib" }

[[timing.analog_port]]
name = ["ts_ana_p", "ts_ana_n"]
reason = "the sensor's analog pins go straight to the pad ring and carry no digital timing"

# Test, clock and reset pins in functional mode, at the host block's budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

# Shift mode at 25 MHz: the die's socket budget, and 40% of the 40 ns period elsewhere
[[timing.port]]
name = "skt*"
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 60

# The shift SDC keeps the functional budgets of the AHB, run and status pins
[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "run_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sts_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement; the RTL declares the ports with the top's own outputs tied low"

# AHB-Lite transfer type
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ and NONSEQ transfers alike, so only HTRANS[1], a transfer or not, is read"

# Clock-domain crossings between the AHB slave and the register hub
[[crossing]]
scheme = "reset"
from = ["pat_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset pin enters only two-flop synchronizers, its own domain's and the other domain's, which clear the crossing's sides synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_fifo.write_gray_q", "u_command_fifo.read_gray_q", "u_response_fifo.write_gray_q", "u_response_fifo.read_gray_q"]
stages = 3
reason = "Gray-coded FIFO pointers, three stages so that a side's synchronous clear always arrives before a cleared pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.ready", "u_reg_hub.ready"]
reason = "each side's ready flag of the alignment handshake that holds pushes and pops until both sides have left reset"

[[crossing]]
scheme = "qualified"
from = ["u_command_fifo.storage_q", "u_response_fifo.storage_q"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_fifo.write_binary_q[1]", "u_command_fifo.read_binary_q[1]", "u_response_fifo.write_binary_q[1]", "u_response_fifo.read_binary_q[1]"]
stages = 3
reason = "the top bit of each binary pointer, which equals the Gray pointer's top bit, so synthesis keeps one register for both and may give it either name"

# Coverage points that no legal input sequence reaches
[[coverage.exclude]]
module = "pgc_ahb_slave"
text = ["end else if (!command_full) begin"]
reason = "the slave pushes one command per transfer and the next only after the answer to the last, and the hub pops a command before it pushes the answer, so the read pointer reaches the slave no later than the answer and the two-entry command FIFO never shows two words in a data phase. After a reset of either domain, held for its 80 ns minimum, the cleared pointers have crossed before the crossing is aligned again"

[[coverage.exclude]]
module = "pgc_reg_hub"
text = ["if (!crossing_up || orphan_q || !response_full) begin"]
reason = "the hub answers one command at a time and the slave pops every answer before it pushes another command, so the two-entry response FIFO is never full when an answer is ready. After a reset of either domain, held for its 80 ns minimum, the cleared pointers have crossed before the crossing is aligned again"

# The subsystem at the workload, typical corner, each group from its own run: release 1.2's 46 mW target scaled by 8.5/7.5
[[goal]]
figure = "power_mw"
max = 52.0
