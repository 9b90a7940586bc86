# Profile fusion unit, 125 MHz grade
include = ["signoff/pfu_125.limits.toml", "signoff/pfu_feed_points.toml"]
design = "build/pfu_125/design.json"
patience = 3

[vars]
layout = "build/pfu_125/results/pfu/base"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pfu_125_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfu_125_shift.sdc"]

# Register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level*"]
reason = "four-phase request level into the core, two-flop synchronizer in the register bank"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bank.acknowledge_level*"]
reason = "four-phase acknowledge level into the register port, two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_*"]
reason = "request fields held stable while the request level is high, taken on the synchronized level"

[[crossing]]
scheme = "qualified"
from = ["u_register_bank.read_data*"]
reason = "read data loaded before the acknowledge level rises and held until the port drops its request, also across a core reset of the minimum length, taken on the synchronized level"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets enter through their own two-flop reset synchronizers"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls, held for the whole of a test mode"

# Scan inserted after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched in the layout flow"

[power]
mode = "func"
workload = "test=workload"
# Judge power and drop over the busy window, from the first fused word to the last
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# Structure
[[allow]]
what = "constant_output"
names = ["out_data[25]", "out_data[26]", "out_data[27]"]
reason = "the confidence field is 8 bits wide and carries a sum of two 4-bit weights, at most 30"

[[allow]]
what = "unread_input"
names = ["cam_a_data[16]", "cam_a_data[17]", "cam_a_data[18]", "cam_a_data[19]", "cam_a_data[20]", "cam_a_data[21]", "cam_a_data[22]",
         "cam_a_data[28]", "cam_a_data[29]", "cam_a_data[30]", "cam_a_data[31]",
         "cam_b_data[16]", "cam_b_data[17]", "cam_b_data[18]", "cam_b_data[19]", "cam_b_data[20]", "cam_b_data[21]", "cam_b_data[22]",
         "cam_b_data[28]", "cam_b_data[29]", "cam_b_data[30]", "cam_b_data[31]",
         "reg_addr[0]", "reg_addr[1]"]
reason = "the confidence uses the upper five bits of intensity and the upper four of width, and the register port ignores the byte address bits"

# Decks
# Over 10,000 cells a release run leaves the kit's extra rules out, and on this
# die they take most of an hour, so every run leaves them out as a release does.
[decks]
extra_rules = false

# Area and power of the grade
# Standard-cell area is held at 750,000 um2 with the spares in. Power over the
# busy window, which sign-off takes at the typical corner, is release 1.2's
# typical goal scaled by 8.51/8.0, so that a profile takes no more energy than
# at 117.5 MHz. The slow corner's goal of 43.9 mW is an own check.
[[goal]]
figure = "cell_area_um2"
max = 750000

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 44.6
