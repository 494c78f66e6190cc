# Top level pgc_top, release 1.3.2: ECO thermal_peak with the top's repairs on release 1.2's routed top
include = "signoff/pgc_top_thermal_peak.limits.toml"
design = "designs/pgc_top_thermal_peak.json"

# The layout is the ECO's after the scan enable hold repair (variant scan_hold), and the
# netlist that equiv proves it against is the patched RTL's synthesis (variant thermal_peak)
[vars]
variant = "scan_hold"
group_lef = "build/pgc_group/results/ihp-sg13g2/pgc_group/base/pgc_group.lef"
group_gds = "build/pgc_group/results/ihp-sg13g2/pgc_group/eco/6_final.gds"
group_views = "build/pgc_group/views"

[files]
synth = "build/pgc_top/results/ihp-sg13g2/pgc_top/thermal_peak/1_2_yosys.v"
odb = "build/pgc_top/results/ihp-sg13g2/pgc_top/$variant/6_final.odb"
gds = "build/pgc_top/results/ihp-sg13g2/pgc_top/$variant/6_final.gds"

# Release 1.2's routed and repaired top
[frozen]
start = "build/pgc_top/results/ihp-sg13g2/pgc_top/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new registers are added clock sinks, and the rest are release 1.2 gates of the changed
# cones that drive nothing after the edit, as eco/thermal_peak/eco.tcl lists them.
except = [
  "u_thermal_ctrl.peak_q*", "u_thermal_ctrl.peak_arrived_q*", "u_reg_hub._480_",
  "u_reg_hub._481_", "u_reg_hub._482_", "u_reg_hub._483_", "u_reg_hub._484_",
  "u_reg_hub._485_", "u_reg_hub._486_", "u_reg_hub._487_", "u_reg_hub._488_",
  "u_reg_hub._489_", "u_reg_hub._490_", "u_reg_hub._491_", "u_reg_hub._492_",
  "u_reg_hub._500_", "u_reg_hub._501_", "u_reg_hub._503_", "u_reg_hub._505_",
  "u_reg_hub._506_", "u_reg_hub._507_", "u_reg_hub.drive_buffer8497",
  "u_reg_hub.place6000", "u_reg_hub.place6008", "u_reg_hub.u_down_gate.place6007",
  "u_run_ctrl._1032_", "u_run_ctrl._1033_", "u_thermal_ctrl._507_", "u_thermal_ctrl._515_",
  "u_thermal_ctrl._516_", "u_thermal_ctrl._517_", "u_thermal_ctrl._518_",
  "u_thermal_ctrl._524_", "u_thermal_ctrl._525_", "u_thermal_ctrl._528_",
  "u_thermal_ctrl._529_", "u_thermal_ctrl._573_", "u_thermal_ctrl._576_",
  "u_thermal_ctrl._577_", "u_thermal_ctrl._598_", "u_thermal_ctrl._604_",
  "u_thermal_ctrl._605_", "u_thermal_ctrl._606_", "u_thermal_ctrl._607_",
  "u_thermal_ctrl._609_", "u_thermal_ctrl._611_", "u_thermal_ctrl._612_",
  "u_thermal_ctrl._613_", "u_thermal_ctrl._614_", "u_thermal_ctrl._616_",
  "u_thermal_ctrl._617_", "u_thermal_ctrl._618_", "u_thermal_ctrl._619_",
  "u_thermal_ctrl._621_", "u_thermal_ctrl._622_", "u_thermal_ctrl._623_",
  "u_thermal_ctrl._624_", "u_thermal_ctrl._626_", "u_thermal_ctrl._627_",
  "u_thermal_ctrl._628_", "u_thermal_ctrl._629_", "u_thermal_ctrl._631_",
  "u_thermal_ctrl._632_", "u_thermal_ctrl._633_", "u_thermal_ctrl._635_",
  "u_thermal_ctrl._636_", "u_thermal_ctrl._637_", "u_thermal_ctrl._638_",
  "u_thermal_ctrl._639_", "u_thermal_ctrl._641_", "u_thermal_ctrl._642_",
  "u_thermal_ctrl._643_", "u_thermal_ctrl._645_", "u_thermal_ctrl._646_",
  "u_thermal_ctrl._647_", "u_thermal_ctrl._649_", "u_thermal_ctrl._650_",
  "u_thermal_ctrl._651_", "u_thermal_ctrl._652_", "u_thermal_ctrl._653_",
  "u_thermal_ctrl._654_", "u_thermal_ctrl._657_", "u_thermal_ctrl._658_",
  "u_thermal_ctrl._659_", "u_thermal_ctrl._660_", "u_thermal_ctrl._661_",
  "u_thermal_ctrl._662_", "u_thermal_ctrl._663_", "u_thermal_ctrl._665_",
  "u_thermal_ctrl._666_", "u_thermal_ctrl._667_", "u_thermal_ctrl._668_",
  "u_thermal_ctrl._682_", "u_thermal_ctrl._683_", "u_thermal_ctrl.place6218",
  "u_thermal_ctrl.place6242", "u_thermal_ctrl.place6321", "u_thermal_ctrl.place7118"
]
reason = "the ECO adds THERM_PEAK's registers and logic and the repaired pause request and busy pin, and removes the gates of release 1.2 that its new cones replace"

[[mode]]
name = "func"
sdc = ["constraints/pgc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pgc_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_slow.lib", typical = "views/thermal_sensor_typ.lib", fast = "views/thermal_sensor_fast.lib" }
# The ECO's bench drives the sensor's result at a chosen edge through its own package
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

# The ECO's own cell counts, as eco/thermal_peak/eco.tcl and flow/scan_hold.tcl give them on
# release 1.2's top: 234 copied gates, 11 registers, one SRAM pin buffer, 28 buffers from the
# repair after placement and 5 from the repair after the route, one scan enable delay cell,
# and 96 release 1.2 gates of the replaced cones. The count leaves out the 23 antenna diodes
# (7 of edit 2 and 16 from the antenna repair).
[[goal]]
figure = "cells_added"
min = 280
max = 280

[[goal]]
figure = "cells_removed"
min = 96
max = 96

[[goal]]
figure = "cells_moved"
min = 0
max = 0
