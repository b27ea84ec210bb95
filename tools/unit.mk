# Unit benches in Verilator and in the simulator
#
# Included by the root Makefile after checks.mk. The runners in tests/unit name
# no simulator: they get its command line from here, with {top} and {files}
# filled in by them, and a parameter of the top as {name} and {value}.

UNIT := build/unit

# Simulator, held to two threads so that the benches share the machine
SIM_UNIT_CMD = $(SIM_RTL_CMD) --threads 2 --build-threads 2
SIM_PARAM    = -G {name}={value}

# verilator, sim or both
UNIT_SIMULATORS ?= both

# MAC_COUNT values of the projection bench; 6 to 12 are supported
UNIT_PROJ_COUNTS ?= 6

UNIT_ENV = SIM_RTL_CMD="$(SIM_UNIT_CMD)" SIM_PARAM="$(SIM_PARAM)"

UNIT_BENCHES = unit-arith unit-proj unit-trav unit-blocks

.PHONY: $(UNIT_BENCHES)

# fma and rcp_sqrt on the reference model's vectors
unit-arith:
	mkdir -p $(UNIT)
	$(UNIT_ENV) sh tests/unit/run_arith.sh $(UNIT_SIMULATORS) | tee $(UNIT)/arith.txt

# Projection pipeline, alone and with the output buffer
unit-proj:
	mkdir -p $(UNIT)
	$(UNIT_ENV) sh tests/unit/run_proj.sh $(UNIT_SIMULATORS) $(UNIT_PROJ_COUNTS) | tee $(UNIT)/proj.txt

# Traversal with the reorder buffer, and the node test
unit-trav:
	mkdir -p $(UNIT)
	$(UNIT_ENV) sh tests/unit/trav_run.sh $(UNIT_SIMULATORS) | tee $(UNIT)/trav.txt

# Fill unit, output buffer, top-level smoke test and register file
unit-blocks:
	mkdir -p $(UNIT)
	$(UNIT_ENV) sh tests/unit/run_blocks.sh $(UNIT_SIMULATORS) | tee $(UNIT)/blocks.txt
