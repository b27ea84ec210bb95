include = "signoff/pcu.limits.toml"
design = "design.json"
patience = 3

# The two functional clocks come from one source and are timed together
related_clocks = [["core_clk", "axi_clk"]]

# Build folder of the layout, which trial runs may replace (-D flow=...)
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/pcu.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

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

# Response and address bits that the AXI4-Lite slave fixes or ignores, as the
# interface document states under "AXI4-Lite slave"
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp"]
reason = "a write answers OKAY or SLVERR, whose low bit is 0 in both, and a read always answers OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words and the slave ignores the low two address bits"

# Synthesis folds the last stage of the sign pipeline of the reciprocal and
# square-root unit into its result register
[[retimed]]
registers = ["u_proj.u_rcp_sqrt.sign", "u_proj.u_rcp_sqrt.result[31]"]
reason = "synthesis merges the sign pipeline's last stage with the result's sign bit, so the sign registers and result[31] have no partner register by register"

[power]
workload = "test=workload"
# The drop limit is 3% of the slow corner's 0.63 V, so power and drop are
# taken there rather than at the typical corner
corner = "SS"
# The SoC feeds each rail from bumps on a grid of about 45 um, one over each
# of the rail's M9 straps every 48 um, so the drop analysis takes those points
# as its sources rather than the whole length of every strap.
sources.VDD = [
    ["M9", 34.56, 24.0], ["M9", 34.56, 72.0], ["M9", 34.56, 120.0], ["M9", 34.56, 168.0],
    ["M9", 77.76, 24.0], ["M9", 77.76, 72.0], ["M9", 77.76, 120.0], ["M9", 77.76, 168.0],
    ["M9", 120.96, 24.0], ["M9", 120.96, 72.0], ["M9", 120.96, 120.0], ["M9", 120.96, 168.0],
    ["M9", 164.16, 24.0], ["M9", 164.16, 72.0], ["M9", 164.16, 120.0], ["M9", 164.16, 168.0],
    ["M9", 207.36, 24.0], ["M9", 207.36, 72.0], ["M9", 207.36, 120.0], ["M9", 207.36, 168.0],
    ["M9", 250.56, 24.0], ["M9", 250.56, 72.0], ["M9", 250.56, 120.0], ["M9", 250.56, 168.0],
    ["M9", 293.76, 24.0], ["M9", 293.76, 72.0], ["M9", 293.76, 120.0], ["M9", 293.76, 168.0],
]
sources.VSS = [
    ["M9", 12.96, 24.0], ["M9", 12.96, 72.0], ["M9", 12.96, 120.0], ["M9", 12.96, 168.0],
    ["M9", 56.16, 24.0], ["M9", 56.16, 72.0], ["M9", 56.16, 120.0], ["M9", 56.16, 168.0],
    ["M9", 99.36, 24.0], ["M9", 99.36, 72.0], ["M9", 99.36, 120.0], ["M9", 99.36, 168.0],
    ["M9", 142.56, 24.0], ["M9", 142.56, 72.0], ["M9", 142.56, 120.0], ["M9", 142.56, 168.0],
    ["M9", 185.76, 24.0], ["M9", 185.76, 72.0], ["M9", 185.76, 120.0], ["M9", 185.76, 168.0],
    ["M9", 228.96, 24.0], ["M9", 228.96, 72.0], ["M9", 228.96, 120.0], ["M9", 228.96, 168.0],
    ["M9", 272.16, 24.0], ["M9", 272.16, 72.0], ["M9", 272.16, 120.0], ["M9", 272.16, 168.0],
]
