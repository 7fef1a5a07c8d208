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

XPROP_WORK ?= build/xprop/gate
# The clk_hi period in ns from which the scan and four-state benches scale
# every clock; empty for the first grade's 1.0 ns.
TB_PERIOD_NS ?=
TB_PERIOD := $(if $(TB_PERIOD_NS),--period-ns $(TB_PERIOD_NS))

xprop-gate: $(NETLIST)
	$(PYTHON) tests/xprop/run_xprop.py --work $(XPROP_WORK) --netlist $(NETLIST) --kit-models $(CELL_MODELS) $(TB_PERIOD)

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

SCAN_WORK ?= build/scan/run
# More options of the scan bench, such as --spare-prefix for a layout with spare flops
SCAN_ARGS ?=

scan-shift:
	@test -n "$(SCAN_NETLIST)" || { echo "scan-shift: SCAN_NETLIST is not set"; exit 1; }
	$(PYTHON) tests/scan/run_scan.py --work $(SCAN_WORK) --netlist $(SCAN_NETLIST) --kit-models $(CELL_MODELS) $(TB_PERIOD) \
	  $(SCAN_ARGS)

scan-shift-self-test: $(NETLIST)
	$(PYTHON) tests/scan/make_test_netlist.py $(NETLIST) build/scan/test/stitched.v
	$(PYTHON) tests/scan/run_scan.py --work build/scan/test --netlist build/scan/test/stitched.v \
	  --kit-models $(CELL_MODELS)
	$(PYTHON) tests/scan/swap_links.py build/scan/test/stitched.v build/scan/bad/stitched.v
	$(PYTHON) tests/scan/run_scan.py --work build/scan/bad --netlist build/scan/bad/stitched.v \
	  --kit-models $(CELL_MODELS) --expect-fail

# TOP-LEVEL TESTBENCH
# One run of the testbench in four states, with the models of the macros
# and kit cells, such as make bench BENCH_ARGS=+test=switchover. It passes
# when the bench's last line is BENCH PASS. BENCH_DESIGN names the design
# file whose RTL and bench it runs. With BENCH_ZERO_START=1 every register
# starts at 0 rather than X, as in a two-state simulation.
BENCH_ARGS ?= +test=workload
BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 1
BENCH_DESIGN ?= design.json
BENCH_ZERO_START ?= 0
BENCH_START := $(if $(filter 1,$(BENCH_ZERO_START)),--x-initial 0)

.PHONY: bench bench-gate switchover
# The simulator exits 1 on a failed assertion of the design, which the
# bench's last line does not show, so the run passes only on both.
bench:
	@mkdir -p $(BENCH_DIR)
	@{ ls models/*.v models/*.sv; \
	  $(PYTHON) -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))'; \
	} > $(BENCH_DIR)/files.f
	$(SIM) sim --seed $(SIM_SEED) $(BENCH_START) --top $$($(PYTHON) -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["bench"]["top"])') \
	  -f $(BENCH_DIR)/files.f $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/run.log 2>&1 \
	  && echo 0 > $(BENCH_DIR)/exit_status || echo $$? > $(BENCH_DIR)/exit_status
	@grep -E '^(switchover|FIGURE)' $(BENCH_DIR)/run.log || true
	@tail -n 1 $(BENCH_DIR)/run.log | grep -qx 'BENCH PASS' && test "$$(cat $(BENCH_DIR)/exit_status)" = 0 \
	  || { tail -n 20 $(BENCH_DIR)/run.log; \
	    echo "bench: $(BENCH_ARGS) did not pass (exit $$(cat $(BENCH_DIR)/exit_status)), see $(BENCH_DIR)/run.log"; exit 1; }
	@echo "bench: $(BENCH_ARGS) passed"

switchover:
	$(MAKE) --no-print-directory bench BENCH_ARGS=+test=switchover BENCH_DIR=build/bench/switchover

# The same on a gate-level netlist, such as the routed one, with the kit's
# cell models: make bench-gate BENCH_NETLIST=build/flow/final.v
# BENCH_ARGS=+test=testmode.
BENCH_NETLIST ?= build/flow/final.v
BENCH_TB ?= tb/acetate_pim_tb.sv

bench-gate:
	$(PYTHON) tests/gate/run_bench.py --netlist $(BENCH_NETLIST) --tb $(BENCH_TB) --work $(BENCH_DIR) \
	  --kit-models $(CELL_MODELS) $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS)
