# The tools of the flow and their command lines

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

THREADS ?= 8

# Synthesis runs in the layout flow's environment, so that both read the same
# variables (sources, constraints, libraries, barred cells).
SYNTH_CMD = $(ORFS) run-yosys YOSYS_EXE="$(GATESYN)" \
    RUN_YOSYS_ARGS="tools/synth.tcl $(SYNTH_DIR)/pcu.v $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports"

# Place and route
# The router's tree builder trades skew for slack unless it is bounded, and
# sign-off bounds how far the port registers may lie from the mean arrival.
CTS_TOOL_ARGS = -max_skew 25

ORFS_TOOLS = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"

# Equivalence of the placed netlist with the RTL that synthesis read
# The check refuses paths through symbolic links, so it runs in the build
# folder's real path, with its inputs one folder below. The scan outputs are
# taken off both designs and scan_en is held low; with two clocks the guard
# against glitches on clocks and resets is off.
EQ_DIR = $(shell readlink -f $(BUILD))/equiv
SLOW_LIBS = $(shell $(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')

EQ_REF_CMD = $(GATESYN) ref --top pcu $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
    --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(SYNTH_RTL)

EQ_JOB = printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/pcu.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: 'pcu'" \
    "verilog_design2_top: 'pcu'" \
    "liberty_files: [$$(echo $(SLOW_LIBS) | sed 's/ /, /g')]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: ['core_clk', 'axi_clk']" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "hints: ['in/stages']" \
    "threads: $(THREADS)" \
    "budget_wall_s: 1800"

EQ_CMD = cd $(EQ_DIR) && $(EQCHECK) --config job.yaml

# The four tools must be on the path
check-tools:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) poppy; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
