# Derivative with the near-drop interrupt, laid out from the RTL with all three changes
include = "signoff/pcu_compact.limits.toml"
name = "pcu_compact-eco_c"
design = "build/eco/near_irq/design.json"
patience = 3

# The two functional clocks come from one source and are timed together
related_clocks = [["core_clk", "axi_clk"]]

# Build folders of the derivative and of this revision (-D compact=... for a trial)
[vars]
compact = "build/pcu_compact"
layout = "build/pcu_compact_eco_c"

[files]
synth = "$layout/synth/pcu.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The revision takes the derivative's slot: its ports, pins, pin order and
# outline
[frozen]
start = "$compact/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the revision replaces the derivative in the same slot of the cost-down part"

[[mode]]
name = "func"
sdc = ["constraints/pcu_compact_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcu_compact_shift.sdc"]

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
workload = "+test=workload +case_dir=build/eco/near_irq/src/tests/cases"
# The drop limit is 3% of the slow corner's 0.63 V, so power and drop are
# taken there rather than at the typical corner
corner = "SS"
# The SoC feeds each rail from bumps 46.8 um apart in x and 44.28 um in y
# over the slot, one over each of the rail's M9 straps in each of four rows,
# so the drop analysis takes those points as its sources.
sources.VDD = [
    ["M9", 35.10, 22.14], ["M9", 35.10, 66.42], ["M9", 35.10, 110.70], ["M9", 35.10, 154.98],
    ["M9", 81.90, 22.14], ["M9", 81.90, 66.42], ["M9", 81.90, 110.70], ["M9", 81.90, 154.98],
    ["M9", 128.70, 22.14], ["M9", 128.70, 66.42], ["M9", 128.70, 110.70], ["M9", 128.70, 154.98],
    ["M9", 175.50, 22.14], ["M9", 175.50, 66.42], ["M9", 175.50, 110.70], ["M9", 175.50, 154.98],
    ["M9", 222.30, 22.14], ["M9", 222.30, 66.42], ["M9", 222.30, 110.70], ["M9", 222.30, 154.98],
    ["M9", 269.10, 22.14], ["M9", 269.10, 66.42], ["M9", 269.10, 110.70], ["M9", 269.10, 154.98],
]
sources.VSS = [
    ["M9", 11.70, 22.14], ["M9", 11.70, 66.42], ["M9", 11.70, 110.70], ["M9", 11.70, 154.98],
    ["M9", 58.50, 22.14], ["M9", 58.50, 66.42], ["M9", 58.50, 110.70], ["M9", 58.50, 154.98],
    ["M9", 105.30, 22.14], ["M9", 105.30, 66.42], ["M9", 105.30, 110.70], ["M9", 105.30, 154.98],
    ["M9", 152.10, 22.14], ["M9", 152.10, 66.42], ["M9", 152.10, 110.70], ["M9", 152.10, 154.98],
    ["M9", 198.90, 22.14], ["M9", 198.90, 66.42], ["M9", 198.90, 110.70], ["M9", 198.90, 154.98],
    ["M9", 245.70, 22.14], ["M9", 245.70, 66.42], ["M9", 245.70, 110.70], ["M9", 245.70, 154.98],
]
