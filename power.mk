# THE LOW-POWER DIE (release 2.3)
# Release 2.2's function on a new die of release 2.1's floorplan, pins,
# spare plan, constraints and Vt plan, with each SRAM macro clocked through
# a clock gate of its own. The patches of ECO 1 and ECO 2 and then
# power/power_rtl.patch are applied to a copy of the locked sources under
# build/power/src. Its settings folder is read after release 2.1's.
# Everything of it is built under build/power.

POWER_DIR := $(BUILD)/power
POWER_SRC := $(POWER_DIR)/src
POWER_PATCHES := $(ECO2_PATCHES) power/power_rtl.patch
POWER_RTL := $(addprefix $(POWER_SRC)/,$(SYNTH_RTL))
POWER_TB := $(POWER_SRC)/tb/acetate_pim_tb.sv
POWER_SYNTH := $(POWER_DIR)/synth
POWER_FLOW := $(POWER_DIR)/flow
POWER_SYNTH_VARS := SYNTH_DIR=$(POWER_SYNTH) SYNTH_RTL="$(POWER_RTL)" SYNTH_SDC=constraints/fast/full.sdc SYNTH_FLOP_VT=L
POWER_SETTINGS := $(SPARE_SETTINGS) flow/settings/power
POWER_VARS := FLOW_DIR=$(POWER_FLOW) NETLIST=$(POWER_SYNTH)/acetate_pim.v FLOW_SDC=constraints/fast/flow.sdc \
	MODE_SDCS="$(FAST_MODE_SDCS)" FLOW_SETTINGS="$(POWER_SETTINGS)" SPARES=1 SPARE_PLAN_FLOW=$(POWER_FLOW) \
	CLOCK_CHECK_ARGS=--judge-macros
POWER_MAKE := $(MAKE) --no-print-directory $(POWER_VARS)
POWER_DESIGN := power/design.json
POWER_DESIGN_1000 := power/design_1000.json

.PHONY: power-src power-synth power-design-check

# PATCHED SOURCES
# As for ECO 2, with the patched benches beside the RTL
power-src: SYNTH_RTL += $(ECO2_BENCHES)
power-src:
	@mkdir -p $(POWER_DIR) $(POWER_SRC); copy=$$(mktemp -d $(CURDIR)/$(POWER_DIR)/src.XXXXXX); \
	cp --parents $(SYNTH_RTL) tb/acetate_pim_tb.sv $$copy/; \
	for patch in $(POWER_PATCHES); do \
	  test -f $$patch || { echo "power: $$patch is missing"; rm -rf $$copy; exit 1; }; \
	  patch --quiet --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $$copy < $$patch \
	    || { echo "power: $$patch does not apply"; rm -rf $$copy; exit 1; }; \
	done; \
	cd $$copy && for file in $$(find . -type f); do \
	  cmp -s $$file $(CURDIR)/$(POWER_SRC)/$$file || { install -D -m 644 $$file $(CURDIR)/$(POWER_SRC)/$$file.$$$$ \
	    && mv $(CURDIR)/$(POWER_SRC)/$$file.$$$$ $(CURDIR)/$(POWER_SRC)/$$file; }; \
	done; \
	rm -rf $$copy

power-synth: power-src
	@$(MAKE) --no-print-directory synth $(POWER_SYNTH_VARS)

# The design files must be release 2.2's but for the folder of the sources,
# so that the bench and its workload stay release 2.2's.
power-design-check:
	@for pair in $(ECO2_DESIGN):$(POWER_DESIGN) $(ECO2_DESIGN_1000):$(POWER_DESIGN_1000); do \
	  $(PYTHON) -c 'import json, sys; \
	    old = json.dumps(json.load(open(sys.argv[1])), sort_keys=True).replace("build/eco2/src/", "build/power/src/"); \
	    new = json.dumps(json.load(open(sys.argv[2])), sort_keys=True); \
	    sys.exit(0 if old == new else "power: " + sys.argv[2] + " differs from " + sys.argv[1])' $${pair%%:*} $${pair#*:}; \
	done; echo "power: both design files equal release 2.2's but for the source folder"

# LAYOUT
.PHONY: power-place power-cts power-route power-layout
power-place: power-synth
	@$(POWER_MAKE) place-report

power-cts: power-synth
	@$(POWER_MAKE) cts-report

power-route: power-synth
	@$(POWER_MAKE) route-report

power-layout: power-synth
	@$(POWER_MAKE) eco
	@$(POWER_MAKE) spare-check SPARE_DEF=$(POWER_FLOW)/final.def

# CI
# The flow through global placement, scan stitching and spare creation, the
# floorplan, scan and spare check on its DEF, the equivalence proof of that
# netlist, and the sign-off command's function checks of each bin, which
# need only the patched sources.
.PHONY: power-ci-place power-check-floorplan power-equiv-ci power-signoff-ci power-signoff-ci-1000
power-ci-place: power-synth
	@$(POWER_MAKE) $(POWER_FLOW)/7_spares.odb

power-check-floorplan: power-ci-place
	$(PYTHON) scripts/check_floorplan.py $(POWER_FLOW)/7_spares.def --spare-prefix spare_
	@$(POWER_MAKE) spare-check SPARE_DEF=$(POWER_FLOW)/7_spares.def

power-equiv-ci: power-ci-place
	$(MAKE) --no-print-directory equiv $(POWER_SYNTH_VARS) EQUIV_NETLIST=$(POWER_FLOW)/7_spares.v

.PHONY: power-signoff-early
power-signoff-early: power-ci-place
	@$(call early_runs,acetate_pim_power:$(POWER_FLOW)/7_spares.def:$(BUILD)/signoff-power-early \
	  acetate_pim_power_1000:$(POWER_FLOW)/7_spares.def:$(BUILD)/signoff-power-1000-early)

# Coverage and mutants run in this bin only: the 1.0 GHz bin and the
# rectangle sign off the same sources.
power-signoff-ci: power-src
	signoff run signoff/acetate_pim_power.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-power-ci

power-signoff-ci-1000: power-src
	signoff run signoff/acetate_pim_power_1000.toml --only lock,design,bench --out $(BUILD)/signoff-power-1000-ci

# BENCHES OF THE PATCHED SOURCES
include power_bench.mk

# MACRO CLOCKS AND PATHS
# Each macro's clock arrival and the worst setup and hold of the paths from
# its read data and into its inputs, at both corners of each bin, on the
# tree stage's database (MACRO_STAGE=9_cts) or the final one, in a given
# layout folder (MACRO_FLOW).
MACRO_FLOW ?= $(POWER_FLOW)
MACRO_STAGE ?= 9_cts
macro_paths = for entry in $(2); do \
	  for corner in $(ECO_CORNERS); do \
	    mode=$${entry%%:*}; \
	    test $$mode = shift && continue; \
	    MACRO_PATHS_MODE=$$mode MACRO_PATHS_CORNER=$$corner MACRO_PATHS_SDC=$${entry\#*:} MACRO_PATHS_STAGE=$(MACRO_STAGE) \
	      MACRO_PATHS_BIN=$(3) FLOW_DIR=$(1) $(call run_pnr,flow/report_macro_paths.tcl,$(1)/macro_paths_$(3)_$(MACRO_STAGE)_$${mode}_$$corner.log); \
	    $(call check_pnr_log,$(1)/macro_paths_$(3)_$(MACRO_STAGE)_$${mode}_$$corner.log); \
	    echo "== $(3) $(MACRO_STAGE) $$mode $$corner"; cat $(1)/macro_paths.$(3).$(MACRO_STAGE).$$mode.$$corner; \
	  done; \
	done

.PHONY: power-macro-paths
power-macro-paths:
	@$(call macro_paths,$(MACRO_FLOW),$(FAST_MODE_SDCS),1200)
	@$(call macro_paths,$(MACRO_FLOW),$(MODE_SDCS),1000)

# REPORTS OF EACH BIN
# The final files in a folder of their own for the 1.0 GHz bin, as for
# releases 2.1 and 2.2, so that the reports read them under that bin's
# constraints.
POWER_1000 := $(POWER_DIR)/bin_1000
POWER_1000_MAKE := $(MAKE) --no-print-directory FLOW_STAGES=0 FLOW_DIR=$(POWER_1000) CLOCK_CHECK_ARGS=--judge-macros

.PHONY: power-1000-files power-report power-slack
power-1000-files:
	@test -s $(POWER_FLOW)/final.odb || { echo "power: no final layout; make power-layout first"; exit 1; }
	@mkdir -p $(POWER_1000)
	@for file in final.odb final.def final.spef final.v final.gds; do \
	  cmp -s $(POWER_FLOW)/$$file $(POWER_1000)/$$file || cp $(POWER_FLOW)/$$file $(POWER_1000)/$$file; \
	done

power-report: power-1000-files
	@$(POWER_MAKE) FLOW_STAGES=0 final-report hold-report slack-report
	@$(POWER_1000_MAKE) final-report hold-report slack-report

power-slack: power-1000-files
	@$(POWER_MAKE) FLOW_STAGES=0 slack-report hold-report
	@$(POWER_1000_MAKE) slack-report hold-report

# OUR SCRIPTS ON THE LOW-POWER DIE, IN EACH BIN
# Skew and insertion with every macro pin judged, SLVT share and
# utilization (the final report); the spare check; the scan shift through
# every chain; the four-state check after reset of the patched bench on the
# routed netlist; and both clear runs on the routed netlist, at each bin's
# clk_hi period.
.PHONY: power-scripts power-scripts-1000 power-xprop-src power-check-clock-bad
POWER_XPROP := $(POWER_DIR)/xprop

power-xprop-src: power-src
	@$(MAKE) --no-print-directory eco2-xprop-src ECO2_CHECK_RTL=$(POWER_SRC)/rtl ECO2_XPROP=$(POWER_XPROP)

power-scripts: power-layout
	@$(POWER_MAKE) FLOW_STAGES=0 final-report
	@$(POWER_MAKE) spare-check SPARE_DEF=$(POWER_FLOW)/final.def
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(POWER_FLOW)/final.v SCAN_WORK=$(POWER_DIR)/scan \
	  SCAN_ARGS="--spare-prefix spare_" TB_PERIOD_NS=$(FAST_PERIOD_NS)
	$(MAKE) --no-print-directory power-xprop-src
	$(PYTHON) $(POWER_XPROP)/tree/tests/xprop/run_xprop.py --work $(POWER_DIR)/xprop_gate --netlist $(POWER_FLOW)/final.v \
	  --beats tests/cases/encaps.beats --kit-models $(CELL_MODELS) --period-ns $(FAST_PERIOD_NS)
	$(MAKE) --no-print-directory eco2-natclear-gate NATCLEAR_NETLIST=$(POWER_FLOW)/final.v NATCLEAR_PERIOD_NS=$(FAST_PERIOD_NS) \
	  NATCLEAR_DESIGN=$(POWER_DESIGN) NATCLEAR_TB=$(POWER_TB) NATCLEAR_DIR=$(POWER_DIR)/bench-gate-natclear
	$(MAKE) --no-print-directory power-check-clock-bad
	$(MAKE) --no-print-directory power-scripts-1000

power-scripts-1000: power-1000-files
	@$(POWER_1000_MAKE) final-report
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(POWER_1000)/final.v SCAN_WORK=$(POWER_1000)/scan \
	  SCAN_ARGS="--spare-prefix spare_"
	$(MAKE) --no-print-directory power-xprop-src
	$(PYTHON) $(POWER_XPROP)/tree/tests/xprop/run_xprop.py --work $(POWER_1000)/xprop_gate --netlist $(POWER_1000)/final.v \
	  --beats tests/cases/encaps.beats --kit-models $(CELL_MODELS)
	$(MAKE) --no-print-directory eco2-natclear-gate NATCLEAR_NETLIST=$(POWER_1000)/final.v NATCLEAR_PERIOD_NS=1 \
	  NATCLEAR_DESIGN=$(POWER_DESIGN_1000) NATCLEAR_TB=$(POWER_TB) NATCLEAR_DIR=$(POWER_1000)/bench-gate-natclear

# The clock check must fail on the final full-rate report with one macro
# pin made 1 ps later than the registers' mean.
power-check-clock-bad:
	@$(PYTHON) -c 'import statistics, sys; lines = open(sys.argv[1]).read().splitlines(); \
	  mean = statistics.fmean(float(line.split()[3]) for line in lines if line.startswith("register ")); \
	  index = next(i for i, line in enumerate(lines) if line.startswith("macro ")); \
	  words = lines[index].split(); words[3] = "%.1f" % (mean + 1); lines[index] = " ".join(words); \
	  open(sys.argv[2], "w").write("\n".join(lines) + "\n")' $(POWER_FLOW)/final.full.clock $(POWER_DIR)/late_macro.full.clock
	! $(PYTHON) scripts/clock_tree_check.py --judge-macros --modes full $(POWER_DIR)/late_macro.full.clock > $(POWER_DIR)/late_macro.txt
	grep '^FAIL full macro' $(POWER_DIR)/late_macro.txt

# POWER BY COMPONENT
# Release 2.2's and 2.3's sign-off runs of both bins, split by component
.PHONY: power-breakdown
POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py

power-breakdown:
	$(POWER_BREAKDOWN) $(BUILD)/signoff/acetate_pim_eco2 --limits signoff/acetate_pim_fast.limits.toml \
	  --def $(ECO2_FLOW)/final.def --label "release 2.2, 1.2 GHz bin"
	$(POWER_BREAKDOWN) $(BUILD)/signoff/acetate_pim_eco2_1000 --limits signoff/acetate_pim.limits.toml \
	  --def $(ECO2_FLOW)/final.def --label "release 2.2, 1.0 GHz bin"
	$(POWER_BREAKDOWN) $(BUILD)/signoff/acetate_pim_power --limits signoff/acetate_pim_fast.limits.toml \
	  --def $(POWER_FLOW)/final.def --label "release 2.3, 1.2 GHz bin"
	$(POWER_BREAKDOWN) $(BUILD)/signoff/acetate_pim_power_1000 --limits signoff/acetate_pim.limits.toml \
	  --def $(POWER_FLOW)/final.def --label "release 2.3, 1.0 GHz bin"

# HAND-OFF VIEWS OF RELEASE 2.3
# As for releases 2.1 and 2.2, in a folder of their own
POWER_VIEWS_1200 := VIEWS_SOURCE=$(POWER_FLOW) VIEWS_DIR=$(POWER_DIR)/views/bin_1200 MODE_SDCS="$(FAST_MODE_SDCS)" \
	FLOW_SETTINGS="$(POWER_SETTINGS)"
POWER_VIEWS_1000 := VIEWS_SOURCE=$(POWER_FLOW) VIEWS_DIR=$(POWER_DIR)/views/bin_1000 \
	FLOW_SETTINGS="$(POWER_SETTINGS)"

.PHONY: power-views power-views-check power-views-check-bad power-lef-pins power-picture
power-views:
	@$(MAKE) --no-print-directory $(POWER_VIEWS_1200) views
	@$(MAKE) --no-print-directory $(POWER_VIEWS_1000) views
	@for file in $(SPARE_VIEWS_COMMON); do \
	  cmp $(POWER_DIR)/views/bin_1200/$$file $(POWER_DIR)/views/bin_1000/$$file || exit 1; \
	done; echo "power-views: $(SPARE_VIEWS_COMMON) equal in both bins"

power-views-check:
	@$(MAKE) --no-print-directory $(POWER_VIEWS_1200) views-check
	@$(MAKE) --no-print-directory $(POWER_VIEWS_1000) views-check

power-views-check-bad:
	@$(MAKE) --no-print-directory $(POWER_VIEWS_1200) views-check-bad
	@$(MAKE) --no-print-directory $(POWER_VIEWS_1000) views-check-bad

# The abstract's pins against release 1.1's, shape by shape
power-lef-pins:
	$(PYTHON) scripts/lef_pins.py $(BUILD)/views/acetate_pim.lef $(POWER_DIR)/views/bin_1200/acetate_pim.lef

# Small picture of the routed die for the README (doc/layout_power.png)
power-picture: power-layout
	$(PYTHON) scripts/layout_picture.py --width 600 $(POWER_FLOW)/final.def $(POWER_DIR)/layout_power.png
