# ECO 1: STATUS.clk_lo_active reads 0 in test mode
# Release 1.0 stays as it is. The patches in eco/ are applied to a copy of
# its RTL and testbench under the build folder, the patched RTL is
# synthesized, and the changed register's fan-in cone is copied from that
# netlist into release 1.0's routed database (flow/eco1.tcl). The ECO's
# layout is then timed in every mode at both corners, as the release's is,
# with a repair round for any endpoint that misses.

ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(SYNTH_RTL))
ECO1_TB := $(ECO1_SRC)/tb/acetate_pim_tb.sv
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_FLOW := $(ECO1_DIR)/flow
# Release 1.0's routed database, after its own ECO rounds
ECO1_START := $(BUILD)/flow/final.odb
ECO1_SYNTH_VARS := SYNTH_DIR=$(ECO1_SYNTH) SYNTH_RTL="$(ECO1_RTL)"
# Endpoints under this slack, in ps, count as misses after the ECO. The
# release's guard of 5 ps covers sign-off's extraction reading up to 1.8 ps
# worse than the flow's. ECO 1 touches no path of the endpoints nearest
# it, the ingress inputs at FF in shift, which move by about 0.3 ps only
# because the register nearest the mean clock arrival, from which the port
# budgets count, changes. 2 ps keeps the margin over that 1.8 ps without
# adding hold buffers for it.
ECO1_GUARD := 2

.PHONY: eco1 eco1-src eco1-synth eco1-layout eco1-report eco1-bench eco1-mask-mutants eco1-scripts eco1-bench-unpatched eco1-chains-bad

# PATCHED SOURCES
# The copy is rewritten file by file, and only where its content changes, so
# that the stages behind it run again only for a new patch. A hunk that does
# not apply exactly stops the build. Each run patches in a folder of its own
# and renames each file into place, so that runs side by side never meet.
eco1-src:
	@mkdir -p $(ECO1_DIR) $(ECO1_SRC); copy=$$(mktemp -d $(CURDIR)/$(ECO1_DIR)/src.XXXXXX); \
	cp --parents $(SYNTH_RTL) tb/acetate_pim_tb.sv $$copy/; \
	for patch in $(ECO1_PATCHES); do \
	  patch --quiet --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $$copy < $$patch \
	    || { echo "eco1: $$patch does not apply"; rm -rf $$copy; exit 1; }; \
	done; \
	cd $$copy && for file in $$(find . -type f); do \
	  cmp -s $$file $(CURDIR)/$(ECO1_SRC)/$$file || { install -D -m 644 $$file $(CURDIR)/$(ECO1_SRC)/$$file.$$$$ \
	    && mv $(CURDIR)/$(ECO1_SRC)/$$file.$$$$ $(CURDIR)/$(ECO1_SRC)/$$file; }; \
	done; \
	rm -rf $$copy

eco1-synth: eco1-src
	@$(MAKE) --no-print-directory synth $(ECO1_SYNTH_VARS)

# FAN-IN CONE
$(ECO1_DIR)/cone.stamp: eco1-synth FORCE
	@$(call stamp,$(ECO1_SYNTH)/acetate_pim.v flow/eco1_cone.tcl flow/settings/eco1.tcl $(FLOW_COMMON))

$(ECO1_DIR)/cone.txt: $(ECO1_DIR)/cone.stamp
	@echo "== eco1 cone"
	@ECO1_NETLIST=$(ECO1_SYNTH)/acetate_pim.v ECO1_CONE=$@.new \
	  $(call run_pnr,flow/eco1_cone.tcl,$(ECO1_DIR)/cone.log)
	@mv $@.new $@
	@cat $@

# LAYOUT
# The start is release 1.0's final database, which make eco leaves behind.
$(ECO1_FLOW)/15_eco1.stamp: $(ECO1_DIR)/cone.txt FORCE
	@$(call stamp,$(ECO1_START) $(ECO1_DIR)/cone.txt flow/eco1.tcl flow/settings/eco1.tcl \
	  flow/settings/finish.tcl flow/settings/route.tcl $(FLOW_COMMON))

# The stage writes the final files of the ECO beside its database.
$(ECO1_FLOW)/15_eco1.odb: $(ECO1_FLOW)/15_eco1.stamp
	@echo "== eco1"
	@rm -f $(ECO1_FLOW)/14_eco.* $(ECO1_FLOW)/eco_[0-9]*.log* $(ECO1_FLOW)/times.txt
	@FLOW_DIR=$(ECO1_FLOW) ECO1_START=$(ECO1_START) ECO1_CONE=$(ECO1_DIR)/cone.txt \
	  $(call run_pnr,flow/eco1.tcl,$(ECO1_FLOW)/15_eco1.log)
	@$(call check_pnr_log,$(ECO1_FLOW)/15_eco1.log)
	@echo "15_eco1 $$(cat $(ECO1_FLOW)/15_eco1.log.usage)" >> $(ECO1_FLOW)/times.txt
	@grep '^eco1:' $(ECO1_FLOW)/15_eco1.log
	@ECO_GUARD=$(ECO1_GUARD) $(MAKE) --no-print-directory eco-rounds FLOW_DIR=$(ECO1_FLOW)
	$(PYTHON) scripts/merge_gds.py $(ECO1_FLOW)/final.def $(ECO1_FLOW)/final.gds

eco1-layout: $(ECO1_FLOW)/15_eco1.odb

eco1:
	@$(MAKE) --no-print-directory eco
	@$(MAKE) --no-print-directory eco1-layout

ECO1_MAKE := $(MAKE) --no-print-directory FLOW_DIR=$(ECO1_FLOW) FLOW_STAGES=0

# REPORTS
# Skew, insertion, SLVT share and utilization (the final report), the worst
# hold endpoints, and worst setup and hold of every mode at both corners.
eco1-report: eco1-layout
	@$(ECO1_MAKE) final-report hold-report slack-report

# Every run of the patched bench on the patched RTL, in four states
eco1-bench: eco1-src
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("eco/design.json"))["bench"]["plusargs"]))' \
	| while read -r arguments; do \
	  $(MAKE) --no-print-directory bench BENCH_DESIGN=eco/design.json BENCH_ARGS="$$arguments" \
	    BENCH_DIR=$(ECO1_DIR)/bench/$$(echo "$$arguments" | tr -c 'A-Za-z0-9\n' _) || exit 1; \
	done

# Mutants of the mask, each through the patched bench in four states; the
# sign-off command's random draw may pick none of the new logic.
eco1-mask-mutants: eco1-src
	$(PYTHON) tests/eco1/mask_mutants.py --work $(ECO1_DIR)/mask_mutants

# THE PATCHED BENCH ON THE UNPATCHED RTL
# The testmode run of the patched bench must fail on release 1.0's RTL. In
# four states it reads STATUS.clk_lo_active as X; with every register
# starting at 0 it reaches the second check, with clk_lo running and
# selected, and reads 1 there.
ECO1_UNPATCHED := $(ECO1_DIR)/unpatched

eco1-bench-unpatched: eco1-src
	@mkdir -p $(ECO1_UNPATCHED)
	@$(PYTHON) -c 'import json; d = json.load(open("design.json")); d["bench"]["files"] = ["$(ECO1_TB)"]; \
	  json.dump(d, open("$(ECO1_UNPATCHED)/design.json", "w"), indent=2)'
	@for start in 0 1; do \
	  ! $(MAKE) --no-print-directory bench BENCH_DESIGN=$(ECO1_UNPATCHED)/design.json BENCH_ARGS=+test=testmode \
	    BENCH_ZERO_START=$$start BENCH_DIR=$(ECO1_UNPATCHED)/start_$$start > /dev/null 2>&1 \
	    || { echo "eco1: the patched bench passes on the unpatched RTL (zero start $$start)"; exit 1; }; \
	  grep -E 'errors$$|STATUS.clk_lo_active' $(ECO1_UNPATCHED)/start_$$start/run.log | head -n 3; \
	done
	@grep -q 'clk_lo running and clk_sel at 1: STATUS.clk_lo_active reads 1, expected 0' \
	  $(ECO1_UNPATCHED)/start_1/run.log || { echo "eco1: the second check did not fail on the unpatched RTL"; exit 1; }
	@echo "eco1: the patched testmode run fails on the unpatched RTL, as it must"

# OUR SCRIPTS ON THE ECO'S LAYOUT
# Skew, insertion, SLVT share and utilization; the scan shift through every
# chain, whose lengths must equal release 1.0's; the four-state check after
# reset; and the patched testmode run in four states on the routed netlist.
ECO1_CHAINS_BEFORE := build/scan/run/chains.txt

$(ECO1_CHAINS_BEFORE):
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_DIR)/final.v

eco1-scripts: eco1-layout $(ECO1_CHAINS_BEFORE)
	$(ECO1_MAKE) final-report
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO1_FLOW)/final.v SCAN_WORK=$(ECO1_DIR)/scan
	$(PYTHON) tests/scan/compare_lengths.py $(ECO1_CHAINS_BEFORE) $(ECO1_DIR)/scan/chains.txt
	$(MAKE) --no-print-directory xprop-gate NETLIST=$(ECO1_FLOW)/final.v XPROP_WORK=$(ECO1_DIR)/xprop
	$(MAKE) --no-print-directory bench-gate BENCH_NETLIST=$(ECO1_FLOW)/final.v BENCH_TB=$(ECO1_TB) \
	  BENCH_ARGS=+test=testmode BENCH_DIR=$(ECO1_DIR)/bench-gate-testmode

# The chain comparison must fail on a table with one chain a flop longer.
eco1-chains-bad: $(ECO1_CHAINS_BEFORE)
	@mkdir -p $(ECO1_DIR)
	@awk '!/^#/ && !done { $$2 = $$2 + 1; done = 1 } { print }' $(ECO1_CHAINS_BEFORE) > $(ECO1_DIR)/chains_bad.txt
	! $(PYTHON) tests/scan/compare_lengths.py $(ECO1_CHAINS_BEFORE) $(ECO1_DIR)/chains_bad.txt
