# METAL-ONLY ECO 2 (release 2.2)
# Release 2.1's die with the translation interlock and ID revision 2, made
# in metal and via layers only from release 2.1's spare cells. The patches
# in eco/ (ECO 1's, then ECO 2's) are applied to a copy of the locked
# sources under build/eco2/src; the copy is synthesized at the grade's
# settings for equivalence and to find the changed logic; a committed
# mapping (eco/eco2_map.tcl, from scripts/eco2_map.py) names the spare cell
# of each new gate and of the new register; flow/eco2.tcl connects them on
# release 2.1's routed database and routes the touched nets with every
# other net and the fill held. Everything of it is built under build/eco2.

ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2_rtl.patch eco/eco2_tb.patch
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(SYNTH_RTL))
ECO2_TB := $(ECO2_SRC)/tb/acetate_pim_tb.sv
ECO2_SYNTH := $(ECO2_DIR)/synth
ECO2_FLOW := $(ECO2_DIR)/flow
ECO2_SYNTH_VARS := SYNTH_DIR=$(ECO2_SYNTH) SYNTH_RTL="$(ECO2_RTL)" SYNTH_SDC=constraints/fast/full.sdc SYNTH_FLOP_VT=L

.PHONY: eco2-src eco2-synth

# PATCHED SOURCES
# As for ECO 1: the copy is rewritten file by file, only where its content
# changes, and a hunk that does not apply exactly stops the build.
eco2-src:
	@mkdir -p $(ECO2_DIR) $(ECO2_SRC); copy=$$(mktemp -d $(CURDIR)/$(ECO2_DIR)/src.XXXXXX); \
	cp --parents $(SYNTH_RTL) tb/acetate_pim_tb.sv $$copy/; \
	for patch in $(ECO2_PATCHES); do \
	  test -f $$patch || { echo "eco2: $$patch is missing"; rm -rf $$copy; exit 1; }; \
	  patch --quiet --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $$copy < $$patch \
	    || { echo "eco2: $$patch does not apply"; rm -rf $$copy; exit 1; }; \
	done; \
	cd $$copy && for file in $$(find . -type f); do \
	  cmp -s $$file $(CURDIR)/$(ECO2_SRC)/$$file || { install -D -m 644 $$file $(CURDIR)/$(ECO2_SRC)/$$file.$$$$ \
	    && mv $(CURDIR)/$(ECO2_SRC)/$$file.$$$$ $(CURDIR)/$(ECO2_SRC)/$$file; }; \
	done; \
	rm -rf $$copy

# The patched synthesis, at the grade's settings as release 2.1's netlist
eco2-synth: eco2-src
	@$(MAKE) --no-print-directory synth $(ECO2_SYNTH_VARS)

# MAPPING
# The map is committed. make eco2-map writes it again from the ECO's cells
# and release 2.1's final DEF; make eco2-map-check fails where the
# committed map differs from what the script writes.
ECO2_START := $(SPARE_FLOW)/final.odb
ECO2_BASE_DEF := $(SPARE_FLOW)/final.def
ECO2_MAP := eco/eco2_map.tcl
ECO2_MAP_COMMAND = $(PYTHON) scripts/eco2_map.py eco/eco2_logic.txt $(ECO2_BASE_DEF) --platform $(PLATFORM_DIR)

.PHONY: eco2-map eco2-map-check eco2-layout

eco2-map:
	@test -s $(ECO2_BASE_DEF) || { echo "eco2: no release 2.1 layout; make spare-layout first"; exit 1; }
	$(ECO2_MAP_COMMAND) --out $(ECO2_MAP)

eco2-map-check:
	@test -s $(ECO2_BASE_DEF) || { echo "eco2: no release 2.1 layout; make spare-layout first"; exit 1; }
	@mkdir -p $(ECO2_DIR)
	@$(ECO2_MAP_COMMAND) --out $(ECO2_DIR)/map.tcl > $(ECO2_DIR)/map.txt
	@sed 's#$(ECO2_BASE_DEF)#BASE#' $(ECO2_DIR)/map.tcl > $(ECO2_DIR)/map.cmp
	@sed 's#$(ECO2_BASE_DEF)#BASE#' $(ECO2_MAP) | cmp -s - $(ECO2_DIR)/map.cmp \
	  || { diff $(ECO2_MAP) $(ECO2_DIR)/map.tcl; echo "eco2: the committed map is not what scripts/eco2_map.py writes"; exit 1; }
	@echo "eco2: the committed map equals the generator's"

# LAYOUT
# Release 2.1's flow is not run again: the stages below start from its final
# database and DEF, with release 2.1's settings folders.
ECO2_VARS := FLOW_DIR=$(ECO2_FLOW) NETLIST=$(FAST_SYNTH)/acetate_pim.v FLOW_SDC=constraints/fast/flow.sdc \
	MODE_SDCS="$(FAST_MODE_SDCS)" FLOW_SETTINGS="$(SPARE_SETTINGS)"
ECO2_MAKE := $(MAKE) --no-print-directory $(ECO2_VARS)
ECO2_STAGE_INPUTS := flow/common.tcl flow/settings/common.tcl flow/settings/eco2.tcl tools/flow.mk \
	$(wildcard $(addsuffix /*.tcl,$(SPARE_SETTINGS)))

# The stages take their inputs from the files named, whatever flow
# variables the make that reaches them was given, so their stamps hold the
# files' sums alone.
eco2_stamp = mkdir -p $(@D); sha256sum $(1) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_FLOW)/13_eco2_connect.stamp: FORCE
	@$(call eco2_stamp,$(ECO2_START) $(ECO2_MAP) flow/eco2.tcl $(ECO2_STAGE_INPUTS))

$(ECO2_FLOW)/13_eco2_connect.odb: $(ECO2_FLOW)/13_eco2_connect.stamp
	@echo "== 13_eco2_connect"
	@FLOW_DIR=$(ECO2_FLOW) ECO2_START=$(ECO2_START) ECO2_MAP=$(ECO2_MAP) \
	  $(call run_pnr,flow/eco2.tcl,$(ECO2_FLOW)/13_eco2_connect.log)
	@grep '^eco2:' $(ECO2_FLOW)/13_eco2_connect.log | tail -n 1

$(ECO2_FLOW)/14_eco2_route.stamp: $(ECO2_FLOW)/13_eco2_connect.odb FORCE
	@$(call eco2_stamp,$(ECO2_FLOW)/13_eco2_connect.def $(ECO2_FLOW)/13_eco2_connect.nets flow/eco2_route.tcl \
	  flow/settings/route.tcl $(ECO2_STAGE_INPUTS))

$(ECO2_FLOW)/14_eco2_route.def: $(ECO2_FLOW)/14_eco2_route.stamp
	@echo "== 14_eco2_route"
	@FLOW_DIR=$(ECO2_FLOW) $(call run_pnr,flow/eco2_route.tcl,$(ECO2_FLOW)/14_eco2_route.log)
	@grep -E '^eco2:|^routing markers' $(ECO2_FLOW)/14_eco2_route.log

$(ECO2_FLOW)/15_eco2_splice.stamp: $(ECO2_FLOW)/14_eco2_route.def FORCE
	@$(call eco2_stamp,$(ECO2_FLOW)/13_eco2_connect.def $(ECO2_FLOW)/14_eco2_route.def scripts/def_splice.py)

$(ECO2_FLOW)/15_eco2_splice.def: $(ECO2_FLOW)/15_eco2_splice.stamp
	@echo "== 15_eco2_splice"
	@$(PYTHON) scripts/def_splice.py $(ECO2_FLOW)/13_eco2_connect.def $(ECO2_FLOW)/14_eco2_route.def $(ECO2_FLOW)/13_eco2_connect.nets \
	  --out $@.new > $(ECO2_FLOW)/15_eco2_splice.txt || { cat $(ECO2_FLOW)/15_eco2_splice.txt; exit 1; }
	@tail -n 1 $(ECO2_FLOW)/15_eco2_splice.txt
	@mv $@.new $@

$(ECO2_FLOW)/final.stamp: $(ECO2_FLOW)/15_eco2_splice.def FORCE
	@$(call eco2_stamp,$(ECO2_FLOW)/15_eco2_splice.def flow/eco2_final.tcl flow/settings/finish.tcl scripts/merge_gds.py \
	  $(ECO2_STAGE_INPUTS))

$(ECO2_FLOW)/final.odb: $(ECO2_FLOW)/final.stamp
	@echo "== final"
	@$(ECO2_VARS) $(call run_pnr,flow/eco2_final.tcl,$(ECO2_FLOW)/final.log)
	@$(call check_pnr_log,$(ECO2_FLOW)/final.log)
	@grep -E '^(slow|fast):' $(ECO2_FLOW)/final.log
	$(PYTHON) scripts/merge_gds.py $(ECO2_FLOW)/final.def $(ECO2_FLOW)/final.gds

eco2-layout: $(ECO2_FLOW)/final.odb


# REPORTS
# Each bin's final files in a folder of their own, as for release 2.1, so
# that the reports read them under that bin's constraints.
ECO2_1000 := $(ECO2_DIR)/bin_1000
ECO2_1000_MAKE := $(MAKE) --no-print-directory FLOW_STAGES=0 FLOW_DIR=$(ECO2_1000)
SPARE_PATHS_1000 := $(SPARE_DIR)/bin_1000

.PHONY: eco2-1000-files eco2-report eco2-slack eco2-paths eco2-layers eco2-layers-bad

eco2-1000-files:
	@test -s $(ECO2_FLOW)/final.odb || { echo "eco2: no final layout; make eco2-layout first"; exit 1; }
	@mkdir -p $(ECO2_1000)
	@for file in final.odb final.def final.spef final.v final.gds; do \
	  cmp -s $(ECO2_FLOW)/$$file $(ECO2_1000)/$$file || cp $(ECO2_FLOW)/$$file $(ECO2_1000)/$$file; \
	done

# Skew, insertion, SLVT share and utilization, the worst hold endpoints,
# and worst setup and hold of every mode at both corners, in both bins.
eco2-report: eco2-1000-files
	@$(ECO2_MAKE) FLOW_STAGES=0 final-report hold-report slack-report
	@$(ECO2_1000_MAKE) final-report hold-report slack-report

eco2-slack: eco2-1000-files
	@$(ECO2_MAKE) FLOW_STAGES=0 slack-report hold-report
	@$(ECO2_1000_MAKE) slack-report hold-report

# The worst setup and hold path through each moved pin in release 2.1,
# and through each moved pin and each used spare's output after the ECO,
# in every mode at both corners of each bin.
eco2_paths = for entry in $(2); do \
	  for corner in $(ECO_CORNERS); do \
	    mode=$${entry%%:*}; \
	    SLACK_MODE=$$mode SLACK_CORNER=$$corner SLACK_SDC=$${entry\#*:} ECO2_MAP=$(ECO2_MAP) FLOW_DIR=$(1) \
	      $(call run_pnr,flow/report_eco2_paths.tcl,$(1)/eco2_paths_$${mode}_$$corner.log); \
	    cat $(1)/eco2_paths.$$mode.$$corner; \
	  done; \
	done

eco2-paths: eco2-1000-files spare-1000-files
	@echo "== release 2.1, 1.2 GHz"
	@$(call eco2_paths,$(SPARE_FLOW),$(FAST_MODE_SDCS))
	@echo "== release 2.1, 1.0 GHz"
	@$(call eco2_paths,$(SPARE_PATHS_1000),$(MODE_SDCS))
	@echo "== release 2.2, 1.2 GHz"
	@$(call eco2_paths,$(ECO2_FLOW),$(FAST_MODE_SDCS))
	@echo "== release 2.2, 1.0 GHz"
	@$(call eco2_paths,$(ECO2_1000),$(MODE_SDCS))

# Each routing and cut layer whose wiring changed against release 2.1, with
# the number of nets that changed on it.
ECO2_HELD_LAYERS := M6,M7,V5,V6

eco2-layers: eco2-layout
	$(PYTHON) scripts/layer_changes.py $(ECO2_BASE_DEF) $(ECO2_FLOW)/final.def --held $(ECO2_HELD_LAYERS)

# The layer comparison must fail on a copy of the ECO's DEF with one M6
# segment of an untouched net moved by one track.
eco2-layers-bad: eco2-layout
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  match = re.search(r"NEW M6 \( (\d+) (\d+) \)", text); \
	  text = text[:match.start(1)] + str(int(match.group(1)) + 80) + text[match.end(1):]; \
	  open(sys.argv[2], "w").write(text)' $(ECO2_FLOW)/final.def $(ECO2_DIR)/layers_bad.def
	! $(PYTHON) scripts/layer_changes.py $(ECO2_BASE_DEF) $(ECO2_DIR)/layers_bad.def --held $(ECO2_HELD_LAYERS)

# CI
# The sign-off command's function checks of both bins, which need only the
# patched sources.
.PHONY: eco2-signoff-ci
eco2-signoff-ci: eco2-src
	signoff run signoff/acetate_pim_eco2.toml --only lock,design,bench --out $(BUILD)/signoff-eco2-ci
	signoff run signoff/acetate_pim_eco2_1000.toml --only lock,design,bench --out $(BUILD)/signoff-eco2-1000-ci

# OUR SCRIPTS ON THE ECO'S LAYOUT, IN EACH BIN
# Skew, insertion, SLVT share and utilization (the final report); the spare
# check with the ECO's spares listed apart and the reach of the rest; the
# scan shift through every chain, with the used spare flop listed apart
# from the chained flops; the four-state check after reset of the patched
# bench on the routed netlist; both natclear runs on the routed netlist; and
# the layers that changed, at each bin's clk_hi period.
.PHONY: eco2-scripts eco2-scripts-1000 eco2-check-spares-bad
ECO2_SCAN_ARGS := SCAN_ARGS="--spare-prefix spare_ --used-spares $(ECO2_MAP)"

eco2-scripts: eco2-layout
	@$(ECO2_MAKE) FLOW_STAGES=0 final-report
	$(SPARE_CHECK) $(ECO2_FLOW)/final.def --used $(ECO2_MAP)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO2_FLOW)/final.v SCAN_WORK=$(ECO2_DIR)/scan $(ECO2_SCAN_ARGS) \
	  TB_PERIOD_NS=$(FAST_PERIOD_NS)
	$(MAKE) --no-print-directory eco2-xprop-src
	$(PYTHON) $(ECO2_XPROP)/tree/tests/xprop/run_xprop.py --work $(ECO2_DIR)/xprop_gate --netlist $(ECO2_FLOW)/final.v --beats tests/cases/encaps.beats \
	  --kit-models $(CELL_MODELS) --period-ns $(FAST_PERIOD_NS)
	$(MAKE) --no-print-directory eco2-natclear-gate NATCLEAR_NETLIST=$(ECO2_FLOW)/final.v NATCLEAR_PERIOD_NS=$(FAST_PERIOD_NS) \
	  NATCLEAR_DIR=$(ECO2_DIR)/bench-gate-natclear
	$(MAKE) --no-print-directory eco2-layers
	$(MAKE) --no-print-directory eco2-scripts-1000

eco2-scripts-1000: eco2-1000-files
	@$(ECO2_1000_MAKE) final-report
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO2_1000)/final.v SCAN_WORK=$(ECO2_1000)/scan $(ECO2_SCAN_ARGS)
	$(MAKE) --no-print-directory eco2-xprop-src
	$(PYTHON) $(ECO2_XPROP)/tree/tests/xprop/run_xprop.py --work $(ECO2_1000)/xprop_gate --netlist $(ECO2_1000)/final.v --beats tests/cases/encaps.beats \
	  --kit-models $(CELL_MODELS)
	$(MAKE) --no-print-directory eco2-natclear-gate NATCLEAR_NETLIST=$(ECO2_1000)/final.v NATCLEAR_PERIOD_NS=1 \
	  NATCLEAR_DESIGN=$(ECO2_DESIGN_1000) \
	  NATCLEAR_DIR=$(ECO2_1000)/bench-gate-natclear

# The spare check must fail on a map that puts one used spare's input on
# another net than the layout has.
eco2-check-spares-bad: eco2-layout
	@mkdir -p $(ECO2_DIR)
	@sed '0,/{A1 _10294_}/s//{A1 _10016_}/' $(ECO2_MAP) > $(ECO2_DIR)/map_bad.tcl
	@! cmp -s $(ECO2_MAP) $(ECO2_DIR)/map_bad.tcl || { echo "eco2: the bad map is not changed"; exit 1; }
	! $(SPARE_CHECK) $(ECO2_FLOW)/final.def --used $(ECO2_DIR)/map_bad.tcl

# HAND-OFF VIEWS OF RELEASE 2.2
# As for release 2.1: one folder a bin, the GDS, LEF, netlist and SPEF
# written from the same layout and compared byte for byte, and each bin's
# timing models and constraints of each mode. Earlier releases' views stay
# where they are.
ECO2_VIEWS_1200 := VIEWS_SOURCE=$(ECO2_FLOW) VIEWS_DIR=$(ECO2_DIR)/views/bin_1200 MODE_SDCS="$(FAST_MODE_SDCS)" \
	FLOW_SETTINGS="$(SPARE_SETTINGS)"
ECO2_VIEWS_1000 := VIEWS_SOURCE=$(ECO2_FLOW) VIEWS_DIR=$(ECO2_DIR)/views/bin_1000 \
	FLOW_SETTINGS="$(SPARE_SETTINGS)"

.PHONY: eco2-views eco2-views-check eco2-views-check-bad eco2-lef-pins
eco2-views:
	@$(MAKE) --no-print-directory $(ECO2_VIEWS_1200) views
	@$(MAKE) --no-print-directory $(ECO2_VIEWS_1000) views
	@for file in $(SPARE_VIEWS_COMMON); do \
	  cmp $(ECO2_DIR)/views/bin_1200/$$file $(ECO2_DIR)/views/bin_1000/$$file || exit 1; \
	done; echo "eco2-views: $(SPARE_VIEWS_COMMON) equal in both bins"

eco2-views-check:
	@$(MAKE) --no-print-directory $(ECO2_VIEWS_1200) views-check
	@$(MAKE) --no-print-directory $(ECO2_VIEWS_1000) views-check

eco2-views-check-bad:
	@$(MAKE) --no-print-directory $(ECO2_VIEWS_1200) views-check-bad
	@$(MAKE) --no-print-directory $(ECO2_VIEWS_1000) views-check-bad

# The abstract's pins against release 1.1's, shape by shape
eco2-lef-pins:
	$(PYTHON) scripts/lef_pins.py $(BUILD)/views/acetate_pim.lef $(ECO2_DIR)/views/bin_1200/acetate_pim.lef


# The ECO's wiring among the cells around clusters c028, c032 and c033, every
# other net's wiring left out (doc/eco2_wiring.png)
.PHONY: eco2-picture
eco2-picture: eco2-layout
	$(PYTHON) scripts/layout_picture.py --width 900 --area 68 50 110 76 --nets-from $(ECO2_FLOW)/13_eco2_connect.nets \
	  $(ECO2_FLOW)/final.def $(ECO2_DIR)/eco2_wiring.png

# BENCHES OF THE PATCHED SOURCES
include eco2_bench.mk
