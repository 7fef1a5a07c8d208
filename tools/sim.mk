# Simulation runs on poppy, in four states from X, compiled and run in one call.
# Netlists run with the kit's cell models and without their timing blocks.

SIM ?= poppy
SIM_SEED ?= 1
PYTHON ?= python3
NETLIST ?= build/synth/acetate_pim.v
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The scripts that run a bench fill in {top}, {files} and {plusargs}
export SIM_RTL_COMMAND := $(SIM) sim --seed $(SIM_SEED) --top {top} -f {files} {plusargs}
export SIM_GATE_COMMAND := $(SIM) sim -nospecify --seed $(SIM_SEED) --top {top} -f {files} {plusargs}

# FOUR-STATE RESET CHECK
.PHONY: xprop xprop-rtl xprop-gate xprop-self-test

xprop: xprop-rtl xprop-gate

xprop-rtl:
	$(PYTHON) tests/xprop/run_xprop.py --work build/xprop/rtl

xprop-gate: $(NETLIST)
	$(PYTHON) tests/xprop/run_xprop.py --work build/xprop/gate --netlist $(NETLIST) --kit-models $(CELL_MODELS)

# Passes when the check fails on both documented mutants
xprop-self-test: $(NETLIST)
	$(PYTHON) tests/xprop/run_xprop.py --work build/xprop/rtl_mutant --mutate
	$(PYTHON) tests/xprop/run_xprop.py --work build/xprop/gate_mutant --mutate --netlist $(NETLIST) \
	  --kit-models $(CELL_MODELS)

# SCAN SHIFT CHECK
# SCAN_NETLIST is the stitched netlist of the layout flow. The self-test runs
# on a test netlist stitched from the synthesized one, then on a copy of it
# with two chain links swapped, which must fail.
.PHONY: scan-shift scan-shift-self-test

scan-shift:
	@test -n "$(SCAN_NETLIST)" || { echo "scan-shift: SCAN_NETLIST is not set"; exit 1; }
	$(PYTHON) tests/scan/run_scan.py --work build/scan/run --netlist $(SCAN_NETLIST) --kit-models $(CELL_MODELS)

scan-shift-self-test: $(NETLIST)
	$(PYTHON) tests/scan/make_test_netlist.py $(NETLIST) build/scan/test/stitched.v
	$(PYTHON) tests/scan/run_scan.py --work build/scan/test --netlist build/scan/test/stitched.v \
	  --kit-models $(CELL_MODELS)
	$(PYTHON) tests/scan/swap_links.py build/scan/test/stitched.v build/scan/bad/stitched.v
	$(PYTHON) tests/scan/run_scan.py --work build/scan/bad --netlist build/scan/bad/stitched.v \
	  --kit-models $(CELL_MODELS) --expect-fail
