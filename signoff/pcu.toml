include = "signoff/pcu.limits.toml"
design = "design.json"
patience = 3

# The two functional clocks come from one source and are timed together
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/flow/synth/pcu.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcu_shift.sdc"]

# Port budgets that the specification sets beyond the locked ones
[[timing.port]]
name = "fill_ready"
modes = ["func"]
output_ns = [0.0, 0.680]

[[timing.port]]
name = "splat_ready"
modes = ["func"]
input_ns = [0.0, 0.500]

# Scan ports only feed unselected scan inputs in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Scan flops are swapped in and stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through the two-flop synchronizer of its own clock"

[power]
workload = "test=workload"
