# PATCHED BENCHES
# eco/eco2_tb.patch also patches the four-state bench and the host unit
# bench, so the copy in eco2-src takes them beside the RTL and the
# top-level bench.
ECO2_BENCHES := tests/xprop/xprop_tb.sv tests/unit/clocking/acetate_pim_host_tb.sv
eco2-src: SYNTH_RTL += $(ECO2_BENCHES)

ECO2_DESIGN := eco/eco2_design.json
ECO2_DESIGN_1000 := eco/eco2_design_1000.json
ECO2_PERIOD_NS := $(FAST_PERIOD_NS)
ECO2_ASSERTIONS := $(ECO2_DIR)/assertions.txt

.PHONY: eco2-bench eco2-bench-1000 eco2-bench-unpatched eco2-xprop-src eco2-unit eco2-id-unpatched \
	eco2-interlock-mutants eco2-interlock-mutants-bad eco2-interlock-late eco2-assertions-bad eco2-natclear-gate

# The bench target passes on the bench's last line, and a failed assertion
# of the design does not change that line, so every run's log is also
# searched for the design's assertion messages.
$(ECO2_ASSERTIONS): eco2-src
	@grep -ho '\$$error("[^"]*")' $(ECO2_RTL) | sed -e 's/^\$$error("//' -e 's/")$$//' | sort -u > $@.new
	@test -s $@.new || { echo "eco2: no assertion message found in the patched RTL"; exit 1; }
	@mv $@.new $@

# The scan must fail on a clear moved to the packet phase. While the
# interlock keeps packets off the table nothing else goes wrong, so the
# bench itself may pass, and only the design's assertion sees it.
ECO2_ASSERTIONS_BAD := $(ECO2_DIR)/assertions_bad

eco2-assertions-bad: eco2-src $(ECO2_ASSERTIONS)
	@rm -rf $(ECO2_ASSERTIONS_BAD) && mkdir -p $(ECO2_ASSERTIONS_BAD)
	@sed 's/\((cmd_op_q == OP_CLEAR) ? (table_phase == 2.d\)1)/\10)/' $(ECO2_SRC)/rtl/pim_core.sv \
	  > $(ECO2_ASSERTIONS_BAD)/pim_core.sv
	@test "$$(diff $(ECO2_SRC)/rtl/pim_core.sv $(ECO2_ASSERTIONS_BAD)/pim_core.sv | grep -c '^>')" -eq 1 \
	  || { echo "eco2: the clear's phase was not moved"; exit 1; }
	@$(PYTHON) -c 'import json, sys; d = json.load(open("$(ECO2_DESIGN)")); \
	  d["files"] = [sys.argv[1] if name.endswith("/pim_core.sv") else name for name in d["files"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO2_ASSERTIONS_BAD)/pim_core.sv $(ECO2_ASSERTIONS_BAD)/design.json
	@$(MAKE) --no-print-directory bench BENCH_DESIGN=$(ECO2_ASSERTIONS_BAD)/design.json BENCH_ARGS=+test=natclear \
	  BENCH_PERIOD_NS=$(ECO2_PERIOD_NS) BENCH_DIR=$(ECO2_ASSERTIONS_BAD)/run 2>&1 | tail -n 1 || true
	@grep -F -m 1 -f $(ECO2_ASSERTIONS) $(ECO2_ASSERTIONS_BAD)/run/run.log \
	  || { echo "eco2: no assertion message found for a clear in the packet phase"; exit 1; }
	@echo "eco2: the assertion scan fails on a clear in the packet phase, as it must"

# eco2_bench DESIGN, PERIOD, FOLDER: every run of the design file, each in
# a folder of its own; all run, and the target fails if any did
define eco2_bench
	@failed=0; \
	while read -r arguments; do \
	  folder=$(3)/$$(echo "$$arguments" | tr -c 'A-Za-z0-9\n' _); \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory bench BENCH_DESIGN=$(1) BENCH_ARGS="$$arguments" BENCH_PERIOD_NS=$(2) \
	      BENCH_DIR=$$folder > $$folder.out 2>&1 \
	    && ! grep -F -f $(ECO2_ASSERTIONS) $$folder/run.log; then \
	    echo "eco2: $$arguments passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 12 $$folder.out; \
	    echo "eco2: $$arguments FAILED, see $$folder/run.log"; \
	    failed=$$(( failed + 1 )); \
	  fi; \
	done < <($(PYTHON) -c 'import json; print("\n".join(json.load(open("$(1)"))["bench"]["plusargs"]))'); \
	runs=$$($(PYTHON) -c 'import json; print(len(json.load(open("$(1)"))["bench"]["plusargs"]))'); \
	test $$runs -gt 0 || { echo "eco2: $(1) lists no run"; exit 1; }; \
	echo "eco2: $$(( runs - failed )) of $$runs runs of $(1) passed at $(2) ns"; \
	test $$failed -eq 0
endef

# EVERY RUN OF THE PATCHED BENCH
# On the patched RTL in four states, at the grade's periods and at 1.0 ns
eco2-bench: eco2-src $(ECO2_ASSERTIONS)
	@mkdir -p $(ECO2_DIR)/bench
	$(call eco2_bench,$(ECO2_DESIGN),$(ECO2_PERIOD_NS),$(ECO2_DIR)/bench)

eco2-bench-1000: eco2-src $(ECO2_ASSERTIONS)
	@mkdir -p $(ECO2_DIR)/bench_1000
	$(call eco2_bench,$(ECO2_DESIGN_1000),1,$(ECO2_DIR)/bench_1000)

# THE PATCHED BENCH ON RELEASE 2.1'S SOURCES
# The natclear run must fail on release 2.1's RTL, in both bins, because
# packets are translated while the clear runs: records come and NAT_HITS
# counts. Its ID reads must fail too, and the encaps case must fail at its
# ID line, which the bench now compares with revision 2.
ECO2_UNPATCHED := $(ECO2_DIR)/unpatched

eco2-bench-unpatched: eco2-src eco1-src
	@mkdir -p $(ECO2_UNPATCHED)
	@for entry in eco/design.json:1 fast/design.json:$(ECO2_PERIOD_NS); do \
	  design=$${entry%%:*}; period=$${entry#*:}; folder=$(ECO2_UNPATCHED)/natclear_$$period; \
	  $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["files"] = ["$(ECO2_TB)"]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $$design $(ECO2_UNPATCHED)/design_$$period.json; \
	  ! $(MAKE) --no-print-directory bench BENCH_DESIGN=$(ECO2_UNPATCHED)/design_$$period.json BENCH_ARGS=+test=natclear \
	    BENCH_PERIOD_NS=$$period BENCH_DIR=$$folder > /dev/null 2>&1 \
	    || { echo "eco2: the natclear run passes on release 2.1's sources at $$period ns"; exit 1; }; \
	  grep -E -m 8 'errors$$|NAT_HITS went|none expected' $$folder/run.log; \
	  grep -q "NAT_HITS went from [0-9]* to [0-9]* from the crossing of the clear until its result" $$folder/run.log \
	    || { echo "eco2: no NAT_HITS failure during the clear at $$period ns"; exit 1; }; \
	  grep -q "packets translated while the clear had not reached the entry's set, none expected" $$folder/run.log \
	    || { echo "eco2: no record failure during the clear at $$period ns"; exit 1; }; \
	  grep -q "packets translated after the core reset in mid-clear, none expected" $$folder/run.log \
	    || { echo "eco2: no record failure after the core reset in mid-clear at $$period ns"; exit 1; }; \
	  grep -q "000 reads 50494d01, expected 50494d02" $$folder/run.log \
	    || { echo "eco2: the ID read did not fail at $$period ns"; exit 1; }; \
	done
	@! $(MAKE) --no-print-directory bench BENCH_DESIGN=$(ECO2_UNPATCHED)/design_1.json BENCH_ARGS="+test=cases +cases=encaps" \
	  BENCH_DIR=$(ECO2_UNPATCHED)/encaps > /dev/null 2>&1 \
	  || { echo "eco2: the encaps case passes on release 2.1's sources"; exit 1; }
	@grep -q 'encaps.cfg line 1: 000 reads 50494d01, expected 50494d02' $(ECO2_UNPATCHED)/encaps/run.log \
	  || { echo "eco2: the encaps case did not fail at its ID line"; exit 1; }
	@echo "eco2: the patched bench fails on release 2.1's sources, at the clear, after the cut clear and at ID"

# FOUR-STATE AND UNIT BENCHES
# The four-state script reads design.json and the bench beside it, so both
# runs take a tree of their own: the script and the cell models as they
# stand, the patched bench, and a design file that names the RTL under
# test. ECO2_CHECK_RTL picks that RTL; eco2-id-unpatched points it at
# release 2.1's.
ECO2_CHECK_RTL ?= $(ECO2_SRC)/rtl
ECO2_XPROP ?= $(ECO2_DIR)/xprop
ECO2_UNIT ?= $(ECO2_DIR)/unit
ECO2_HOST_RTL := pim_sync.sv pim_reset_sync.sv pim_clock_gate.sv pim_clock_mux.sv pim_hclk_mux.sv \
	pim_cdc_handshake.sv pim_ahb_slave.sv pim_regs.sv acetate_pim.sv
ECO2_HOST_FILES := $(addprefix $(CURDIR)/models/,ICGx1_ASAP7_75t_R.sv ICGx4_ASAP7_75t_R.sv AO222x2_ASAP7_75t_R.sv \
	AO22x2_ASAP7_75t_R.sv) $(addprefix $(abspath $(ECO2_CHECK_RTL))/,$(ECO2_HOST_RTL)) \
	$(CURDIR)/tests/unit/clocking/pim_core_standin.sv $(abspath $(ECO2_SRC))/tests/unit/clocking/acetate_pim_host_tb.sv

eco2-xprop-src: eco2-src
	@rm -rf $(ECO2_XPROP)/tree && mkdir -p $(ECO2_XPROP)/tree/tests/xprop
	@cp -r models $(ECO2_XPROP)/tree/
	@cp tests/xprop/run_xprop.py tests/xprop/cell_models.py $(ECO2_SRC)/tests/xprop/xprop_tb.sv $(ECO2_XPROP)/tree/tests/xprop/
	@$(PYTHON) -c 'import json, os, sys; d = json.load(open("design.json")); \
	  d["files"] = [os.path.abspath(os.path.join(sys.argv[1], os.path.basename(name))) for name in d["files"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO2_CHECK_RTL) $(ECO2_XPROP)/tree/design.json
	$(PYTHON) $(ECO2_XPROP)/tree/tests/xprop/run_xprop.py --work $(ECO2_XPROP)/rtl --beats tests/cases/encaps.beats
	$(PYTHON) $(ECO2_XPROP)/tree/tests/xprop/run_xprop.py --work $(ECO2_XPROP)/rtl_$(ECO2_PERIOD_NS) \
	  --beats tests/cases/encaps.beats --period-ns $(ECO2_PERIOD_NS)

eco2-unit: eco2-src
	$(MAKE) --no-print-directory -C tests/unit/clocking host BUILD=$(abspath $(ECO2_UNIT)) HOST_FILES="$(ECO2_HOST_FILES)"

# Both must fail on release 2.1's RTL, at their ID reads.
eco2-id-unpatched: eco2-src eco1-src
	@! $(MAKE) --no-print-directory eco2-xprop-src ECO2_CHECK_RTL=$(ECO1_SRC)/rtl ECO2_XPROP=$(ECO2_UNPATCHED)/xprop \
	  > $(ECO2_UNPATCHED)/xprop.out 2>&1 || { echo "eco2: the four-state bench passes on release 2.1's RTL"; exit 1; }
	@grep -q 'read 50494d01 from address 000, expected 50494d02' $(ECO2_UNPATCHED)/xprop/rtl/sim.log \
	  || { echo "eco2: the four-state bench did not fail at ID"; exit 1; }
	@! $(MAKE) --no-print-directory eco2-unit ECO2_CHECK_RTL=$(ECO1_SRC)/rtl ECO2_UNIT=$(ECO2_UNPATCHED)/unit \
	  > $(ECO2_UNPATCHED)/unit.out 2>&1 || { echo "eco2: the host unit bench passes on release 2.1's RTL"; exit 1; }
	@grep -q 'ID: 0x000 reads 0x50494d01, expected 0x50494d02' $(ECO2_UNPATCHED)/unit/host/run_1.log \
	  || { echo "eco2: the host unit bench did not fail at ID"; exit 1; }
	@echo "eco2: the four-state and host unit benches fail on release 2.1's RTL at ID"

# INTERLOCK MUTANTS
# Each mutant of the interlock through the natclear run first, then the
# other runs, in both bins. The bad case runs them through the workload
# run alone, which leaves most of them alive, and must fail.
eco2-interlock-mutants: eco2-src
	$(PYTHON) tests/eco2/interlock_mutants.py --design $(ECO2_DESIGN) --period-ns $(ECO2_PERIOD_NS) \
	  --work $(ECO2_DIR)/interlock_mutants
	$(PYTHON) tests/eco2/interlock_mutants.py --design $(ECO2_DESIGN_1000) --period-ns 1 \
	  --work $(ECO2_DIR)/interlock_mutants_1000

eco2-interlock-mutants-bad: eco2-src
	@! $(PYTHON) tests/eco2/interlock_mutants.py --design $(ECO2_DESIGN) --period-ns $(ECO2_PERIOD_NS) \
	  --run +test=workload --work $(ECO2_DIR)/interlock_mutants_bad > $(ECO2_DIR)/interlock_mutants_bad.txt \
	  || { cat $(ECO2_DIR)/interlock_mutants_bad.txt; echo "eco2: the mutants all die in the workload run"; exit 1; }
	@cat $(ECO2_DIR)/interlock_mutants_bad.txt
	@grep -q 'SURVIVES' $(ECO2_DIR)/interlock_mutants_bad.txt

# natclear_runs DESIGN: the design file's natclear runs, one a line
natclear_runs = $(PYTHON) -c 'import json, sys; print("\n".join(run for run in json.load(open(sys.argv[1]))["bench"]["plusargs"] \
	  if run.split()[0] == "+test=natclear"))' $(1)

# INTERLOCK TWO EDGES LATE
# A copy of the patched core in which nat_allowed follows clear_running and
# clear_open through two more registers. Every natclear run of both bins must
# fail on it at the packet whose edge 0 is one edge after the latest take of
# the clear. A run that ends without the bench's verdict fails the target.
ECO2_LATE := $(ECO2_DIR)/interlock_late
ECO2_LATE_MESSAGE := packets translated with edge 0 one edge after the latest take, none expected

eco2-interlock-late: eco2-src
	@rm -rf $(ECO2_LATE) && mkdir -p $(ECO2_LATE)
	@$(PYTHON) -c 'import sys; text = open(sys.argv[1]).read(); \
	  old = "  assign nat_allowed = cfg_nat_en & ~clear_running & ~clear_open;\n"; \
	  new = "  logic [1:0] clear_running_late;\n  logic [1:0] clear_open_late;\n\n  always_ff @(posedge clk) begin\n" \
	    "    clear_running_late <= {clear_running_late[0], clear_running};\n" \
	    "    clear_open_late <= {clear_open_late[0], clear_open};\n  end\n\n" \
	    "  assign nat_allowed = cfg_nat_en & ~clear_running_late[1] & ~clear_open_late[1];\n"; \
	  text.count(old) == 1 or sys.exit("eco2: the gate of nat_allowed is not in " + sys.argv[1] + " exactly once"); \
	  open(sys.argv[2], "w").write(text.replace(old, new))' $(ECO2_SRC)/rtl/pim_core.sv $(ECO2_LATE)/pim_core.sv
	@caught=0; missed=0; \
	for entry in $(ECO2_DESIGN):$(ECO2_PERIOD_NS) $(ECO2_DESIGN_1000):1; do \
	  design=$${entry%%:*}; period=$${entry#*:}; copy=$(ECO2_LATE)/design_$$period.json; \
	  $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [sys.argv[2] if name.endswith("/pim_core.sv") else name for name in d["files"]]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' $$design $(ECO2_LATE)/pim_core.sv $$copy; \
	  runs=0; \
	  while read -r arguments; do \
	    runs=$$(( runs + 1 )); \
	    folder=$(ECO2_LATE)/$${period}$$(echo "$$arguments" | tr -c 'A-Za-z0-9\n' _); \
	    $(MAKE) --no-print-directory bench BENCH_DESIGN=$$copy BENCH_ARGS="$$arguments" BENCH_PERIOD_NS=$$period \
	      BENCH_DIR=$$folder > $$folder.out 2>&1 || true; \
	    if test "$$(tail -n 1 $$folder/run.log 2>/dev/null)" = "BENCH FAIL" \
	      && line=$$(grep -F -m 1 "$(ECO2_LATE_MESSAGE)" $$folder/run.log); then \
	      echo "eco2: $$arguments at $$period ns: $$line"; \
	      caught=$$(( caught + 1 )); \
	    else \
	      tail -n 12 $$folder.out; \
	      echo "eco2: $$arguments at $$period ns does not fail on the late interlock, see $$folder/run.log"; \
	      missed=$$(( missed + 1 )); \
	    fi; \
	  done < <($(call natclear_runs,$$design)); \
	  test $$runs -ge 2 || { echo "eco2: $$design lists fewer than two natclear runs"; exit 1; }; \
	done; \
	echo "eco2: $$caught natclear runs fail on the interlock two edges late, $$missed do not"; \
	test $$missed -eq 0

# NATCLEAR RUNS ON A ROUTED NETLIST
# Every natclear run of NATCLEAR_DESIGN with the bench NATCLEAR_TB on the
# netlist NATCLEAR_NETLIST at a clk_hi period of NATCLEAR_PERIOD_NS, each in
# a folder of its own under NATCLEAR_DIR. All run, and the target fails if
# any did.
NATCLEAR_NETLIST ?= $(ECO2_FLOW)/final.v
NATCLEAR_PERIOD_NS ?= $(ECO2_PERIOD_NS)
NATCLEAR_DIR ?= $(ECO2_DIR)/bench-gate-natclear
NATCLEAR_DESIGN ?= $(ECO2_DESIGN)
NATCLEAR_TB ?= $(ECO2_TB)

eco2-natclear-gate: eco2-src
	@mkdir -p $(NATCLEAR_DIR)
	@runs=0; failed=0; \
	while read -r arguments; do \
	  runs=$$(( runs + 1 )); \
	  folder=$(NATCLEAR_DIR)/$$(echo "$$arguments" | tr -c 'A-Za-z0-9\n' _); \
	  if $(MAKE) --no-print-directory bench-gate BENCH_NETLIST=$(NATCLEAR_NETLIST) BENCH_TB=$(NATCLEAR_TB) \
	      BENCH_ARGS="$$arguments" BENCH_PERIOD_NS=$(NATCLEAR_PERIOD_NS) BENCH_DIR=$$folder > $$folder.out 2>&1; then \
	    echo "eco2: $$arguments passed on $(NATCLEAR_NETLIST) at $(NATCLEAR_PERIOD_NS) ns"; \
	  else \
	    tail -n 12 $$folder.out; \
	    echo "eco2: $$arguments FAILED on $(NATCLEAR_NETLIST), see $$folder/run.log"; \
	    failed=$$(( failed + 1 )); \
	  fi; \
	done < <($(call natclear_runs,$(NATCLEAR_DESIGN))); \
	test $$runs -ge 2 || { echo "eco2: $(NATCLEAR_DESIGN) lists fewer than two natclear runs"; exit 1; }; \
	echo "eco2: $$(( runs - failed )) of $$runs natclear runs passed on $(NATCLEAR_NETLIST) at $(NATCLEAR_PERIOD_NS) ns"; \
	test $$failed -eq 0
