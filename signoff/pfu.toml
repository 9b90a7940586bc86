# Profile fusion unit, base revision
include = "signoff/pfu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/pfu/base/1_synth.v"
def = "build/flow/results/pfu/base/6_final.def"
gds = "build/flow/results/pfu/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfu_shift.sdc"]

# Register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level"]
reason = "four-phase request level into the core, two-flop synchronizer in the register bank"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bank.acknowledge_level"]
reason = "four-phase acknowledge level into the register port, two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_*"]
reason = "request fields held stable while the request level is high, taken on the synchronized level"

[[crossing]]
scheme = "qualified"
from = ["u_register_bank.read_data*"]
reason = "read data held stable while the acknowledge level is high, taken on the synchronized level"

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
