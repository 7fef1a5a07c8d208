# THE 1.2 GHZ GRADE (release 2.0)
# The function of release 1.1 (the locked sources with ECO 1's patches, as
# eco1-src writes them) on a layout of its own: every clock 1.2 times as
# fast, under the grade's constraints (constraints/fast) and settings
# (flow/settings/fast, read after the first grade's). Releases 1.0 and 1.1
# read neither. Everything of the grade is built under build/fast.

FAST_DIR := $(BUILD)/fast
FAST_SYNTH := $(FAST_DIR)/synth
FAST_FLOW := $(FAST_DIR)/flow
FAST_PERIOD_NS := 0.8333
FAST_MODE_SDCS := full:constraints/fast/full.sdc reduced:constraints/fast/reduced.sdc shift:constraints/fast/shift.sdc
FAST_SYNTH_VARS := SYNTH_DIR=$(FAST_SYNTH) SYNTH_RTL="$(ECO1_RTL)" SYNTH_SDC=constraints/fast/full.sdc SYNTH_FLOP_VT=L
FAST_VARS := FLOW_DIR=$(FAST_FLOW) NETLIST=$(FAST_SYNTH)/acetate_pim.v FLOW_SDC=constraints/fast/flow.sdc \
	MODE_SDCS="$(FAST_MODE_SDCS)" FLOW_SETTINGS=flow/settings/fast
FAST_MAKE := $(MAKE) --no-print-directory $(FAST_VARS)

.PHONY: fast-synth fast-place fast-cts fast-route fast-layout fast-report fast-baseline fast-scripts \
	fast-switchover fast-ci-place fast-check-floorplan fast-check-floorplan-bad fast-check-flow-gates \
	fast-equiv-ci fast-slvt-bad

fast-synth: eco1-src
	@$(MAKE) --no-print-directory synth $(FAST_SYNTH_VARS)

# LAYOUT
# The flow's stages with a database after each, then the hold and setup
# ECO rounds on the routed database and the GDS (make eco).
fast-place: fast-synth
	@$(FAST_MAKE) place-report

fast-cts: fast-synth
	@$(FAST_MAKE) cts-report

fast-route: fast-synth
	@$(FAST_MAKE) route-report

fast-layout: fast-synth
	@$(FAST_MAKE) eco

# Skew, insertion, SLVT share and utilization (the final report), the worst
# hold endpoints, and worst setup and hold of every mode at both corners.
fast-report:
	@$(FAST_MAKE) FLOW_STAGES=0 final-report hold-report slack-report

# BASELINE
# Release 1.1's routed layout, as make eco1 leaves it, timed under the
# grade's constraints in every mode at SS and FF without a new layout, and
# its failing setup endpoints sorted into classes.
FAST_BASELINE := $(FAST_DIR)/baseline
FAST_PATHS := 5000

fast-baseline: eco1-layout
	@mkdir -p $(FAST_BASELINE)
	@for file in final.odb final.def final.spef final.v; do \
	  cmp -s $(ECO1_FLOW)/$$file $(FAST_BASELINE)/$$file || cp $(ECO1_FLOW)/$$file $(FAST_BASELINE)/$$file; \
	done
	@$(MAKE) --no-print-directory FLOW_STAGES=0 FLOW_DIR=$(FAST_BASELINE) MODE_SDCS="$(FAST_MODE_SDCS)" slack-report
	@for entry in $(FAST_MODE_SDCS); do \
	  for corner in $(ECO_CORNERS); do \
	    mode=$${entry%%:*}; \
	    FLOW_DIR=$(FAST_BASELINE) PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_SDC=$${entry#*:} PATHS_COUNT=$(FAST_PATHS) \
	      $(call run_pnr,flow/report_paths.tcl,$(FAST_BASELINE)/paths_$${mode}_$$corner.log); \
	    $(call check_pnr_log,$(FAST_BASELINE)/paths_$${mode}_$$corner.log); \
	    count=$$(sed -n 's/^.*: \([0-9]*\) failing endpoints$$/\1/p' $(FAST_BASELINE)/paths_$${mode}_$$corner.log); \
	    test -n "$$count" || { echo "fast-baseline: no count of failing endpoints for $$mode $$corner"; exit 1; }; \
	    echo "== $$mode $$corner: $$count failing setup endpoints"; \
	    if [ $$count -gt 0 ]; then \
	      $(PYTHON) scripts/path_classes.py $(FAST_BASELINE)/paths.$$mode.$$corner.rpt --expect $$count \
	        > $(FAST_BASELINE)/classes.$$mode.$$corner.txt || exit 1; \
	      cat $(FAST_BASELINE)/classes.$$mode.$$corner.txt; \
	    fi; \
	  done; \
	done

# OUR SCRIPTS ON THE GRADE'S LAYOUT
# Skew, insertion, SLVT share and utilization; the scan shift through every
# chain at the grade's scan_clk; the four-state check after reset; and the
# switchover run at the grade's period.
fast-scripts:
	@$(FAST_MAKE) FLOW_STAGES=0 final-report
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FAST_FLOW)/final.v SCAN_WORK=$(FAST_DIR)/scan \
	  TB_PERIOD_NS=$(FAST_PERIOD_NS)
	$(MAKE) --no-print-directory xprop-gate NETLIST=$(FAST_FLOW)/final.v XPROP_WORK=$(FAST_DIR)/xprop \
	  TB_PERIOD_NS=$(FAST_PERIOD_NS)
	$(MAKE) --no-print-directory fast-switchover

# The switchover run of the patched bench at the grade's period, with the
# shortest pulse in each direction and the record counts.
fast-switchover: eco1-src
	$(MAKE) --no-print-directory bench BENCH_DESIGN=fast/design.json BENCH_ARGS=+test=switchover \
	  BENCH_PERIOD_NS=$(FAST_PERIOD_NS) BENCH_DIR=$(FAST_DIR)/switchover

# CI
# The grade's flow through global placement and scan stitching, with the
# same checks as release 1.0's, and the equivalence proof of that netlist.
fast-ci-place: fast-synth
	@$(FAST_MAKE) ci-place

fast-check-floorplan: fast-ci-place
	@$(FAST_MAKE) check-floorplan

fast-check-floorplan-bad: fast-ci-place
	@$(FAST_MAKE) check-floorplan-bad

fast-check-flow-gates: fast-synth
	rm -rf $(FAST_DIR)/flow_gates
	! $(FAST_MAKE) floorplan FLOW_DIR=$(FAST_DIR)/flow_gates \
	  FLOW_SDC=tests/cases/unmatched_port.sdc > $(FAST_DIR)/flow_gates.log 2>&1 \
	  && grep -q "constraint faults" $(FAST_DIR)/flow_gates.log

fast-equiv-ci: fast-ci-place
	$(MAKE) --no-print-directory equiv $(FAST_SYNTH_VARS) EQUIV_NETLIST=$(FAST_FLOW)/7_scan_stitch.v

# VIEWS
# The hand-off views of the grade's final layout, in a folder of their own,
# from the grade's mode constraints; release 1.1's stay in build/views.
FAST_VIEWS_VARS := VIEWS_SOURCE=$(FAST_FLOW) VIEWS_DIR=$(FAST_DIR)/views MODE_SDCS="$(FAST_MODE_SDCS)" \
	FLOW_SETTINGS=flow/settings/fast

.PHONY: fast-views fast-views-check fast-views-check-bad
fast-views:
	@$(MAKE) --no-print-directory $(FAST_VIEWS_VARS) views

fast-views-check:
	@$(MAKE) --no-print-directory $(FAST_VIEWS_VARS) views-check

fast-views-check-bad:
	@$(MAKE) --no-print-directory $(FAST_VIEWS_VARS) views-check-bad

# INTEGRATION FIGURES
# Forwarded-clock latencies of the grade's layout, and its outline, pins,
# straps and chains in a table of its own, to compare with release 1.1's.
.PHONY: fast-forwarded-clocks fast-integration-tables
fast-forwarded-clocks:
	@$(FAST_MAKE) FLOW_STAGES=0 forwarded-clocks

fast-integration-tables:
	@$(FAST_MAKE) FLOW_STAGES=0 integration-tables INTEGRATION_TABLES=$(FAST_DIR)/integration_tables.rst

# The class sorting must read the two paths of the test case, and fail on
# a wrong count and on a path whose slack line is cut.
.PHONY: path-classes-bad
path-classes-bad:
	@mkdir -p $(FAST_DIR)
	$(PYTHON) scripts/path_classes.py tests/cases/paths_two.rpt --expect 2 > /dev/null
	! $(PYTHON) scripts/path_classes.py tests/cases/paths_two.rpt --expect 3
	grep -v 'slack (VIOLATED)' tests/cases/paths_two.rpt > $(FAST_DIR)/paths_cut.rpt
	! $(PYTHON) scripts/path_classes.py $(FAST_DIR)/paths_cut.rpt
