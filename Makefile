SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

BUILD := build
FLOW_DIR ?= $(BUILD)/flow
NETLIST ?= $(BUILD)/synth/acetate_pim.v
FLOW_SDC ?= constraints/flow.sdc
MODE_SDCS ?= full:constraints/full.sdc reduced:constraints/reduced.sdc shift:constraints/shift.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

-include tools/synth.mk
include tools/flow.mk

export FLOW_DIR NETLIST FLOW_SDC MODE_SDCS PLATFORM_DIR OPENROAD

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, not their
# dates: each stamp holds the sums of its inputs and is rewritten only when
# they differ.
stamp = mkdir -p $(@D); \
	{ echo "$(NETLIST) $(FLOW_SDC) $(MODE_SDCS) $(PLATFORM_DIR)"; sha256sum $(1); } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_COMMON := flow/common.tcl flow/settings/common.tcl tools/flow.mk

# stage NAME, INPUTS
define stage
$(FLOW_DIR)/$(1).stamp: $(2) $(FLOW_COMMON) flow/$(1:$(firstword $(subst _, ,$(1)))_%=%).tcl FORCE
	@$$(call stamp,$(2) $(FLOW_COMMON) flow/$(1:$(firstword $(subst _, ,$(1)))_%=%).tcl)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	@echo "== $(1)"
	@start=$$$$(date +%s); \
	$$(call run_pnr,flow/$(1:$(firstword $(subst _, ,$(1)))_%=%).tcl,$(FLOW_DIR)/$(1).log); \
	$$(call check_pnr_log,$(FLOW_DIR)/$(1).log); \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(FLOW_DIR)/times.txt
endef

# STAGES
$(eval $(call stage,1_floorplan,$(NETLIST) $(FLOW_SDC) flow/settings/floorplan.tcl))
$(eval $(call stage,2_macros,$(FLOW_DIR)/1_floorplan.odb flow/settings/macros.tcl))
$(eval $(call stage,3_pdn,$(FLOW_DIR)/2_macros.odb flow/settings/pdn.tcl))
$(eval $(call stage,4_pins,$(FLOW_DIR)/3_pdn.odb $(FLOW_SDC) flow/settings/pins.tcl))
$(eval $(call stage,5_scan_swap,$(FLOW_DIR)/4_pins.odb flow/settings/scan.tcl))
$(eval $(call stage,6_global_place,$(FLOW_DIR)/5_scan_swap.odb $(FLOW_SDC) flow/settings/place.tcl))
$(eval $(call stage,7_scan_stitch,$(FLOW_DIR)/6_global_place.odb $(FLOW_SDC) flow/settings/scan.tcl))
$(eval $(call stage,8_place,$(FLOW_DIR)/7_scan_stitch.odb $(FLOW_SDC) flow/settings/place.tcl))

.PHONY: floorplan macros pdn pins scan-swap global-place scan-stitch place FORCE
floorplan: $(FLOW_DIR)/1_floorplan.odb
macros: $(FLOW_DIR)/2_macros.odb
pdn: $(FLOW_DIR)/3_pdn.odb
pins: $(FLOW_DIR)/4_pins.odb
scan-swap: $(FLOW_DIR)/5_scan_swap.odb
global-place: $(FLOW_DIR)/6_global_place.odb
scan-stitch: $(FLOW_DIR)/7_scan_stitch.odb
place: $(FLOW_DIR)/8_place.odb
FORCE:

# PLACEMENT REPORT
# Cells, congestion and utilization, then setup in each mode's own constraints.
$(FLOW_DIR)/8_place.report: $(FLOW_DIR)/8_place.odb flow/report_place.tcl flow/report_timing.tcl $(wildcard constraints/*.sdc)
	@$(call run_pnr,flow/report_place.tcl,$(FLOW_DIR)/8_place_report.log)
	@for entry in $(MODE_SDCS); do \
	  mode=$${entry%%:*}; \
	  REPORT_STAGE=8_place REPORT_MODE=$$mode REPORT_SDC=$${entry#*:} \
	    $(call run_pnr,flow/report_timing.tcl,$(FLOW_DIR)/8_place_$$mode.log); \
	  $(call check_pnr_log,$(FLOW_DIR)/8_place_$$mode.log); \
	  cat $(FLOW_DIR)/8_place.$$mode.timing >> $@; \
	done
	@$(PYTHON) scripts/utilization.py $(FLOW_DIR)/8_place.def >> $@
	@$(call pnr_congestion,$(FLOW_DIR)/8_place_report.log) >> $@
	@cat $@

.PHONY: place-report
place-report: $(FLOW_DIR)/8_place.report

# CI
# The flow through global placement and scan stitching, the netlist of which
# the equivalence check takes, and the floorplan and scan check on its DEF.
.PHONY: ci ci-place check-floorplan check-place check-floorplan-bad check-flow-gates pictures signoff-early clean-flow
ci:
	$(PYTHON) scripts/ci.py

ci-place: $(FLOW_DIR)/7_scan_stitch.odb

check-floorplan: $(FLOW_DIR)/7_scan_stitch.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/7_scan_stitch.def

check-place: $(FLOW_DIR)/8_place.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/8_place.def

# The check must fail on a placed DEF in which one translation macro is
# turned to MX and the pin-side halos are deleted.
check-floorplan-bad: $(FLOW_DIR)/7_scan_stitch.odb
	sed -E -e '/u_nat\.g_way\\\[1\\\]\.u_sram\.u_macro fakeram/ s/\) N ;/) FS ;/' \
	  -e '/^BLOCKAGES/,/^END BLOCKAGES/d' $(FLOW_DIR)/7_scan_stitch.def > $(FLOW_DIR)/mutated.def
	! $(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/mutated.def

# The floorplan stage must fail, at its log check, on constraints that name
# a missing port.
check-flow-gates:
	rm -rf $(BUILD)/flow_gates
	! $(MAKE) --no-print-directory floorplan FLOW_DIR=$(BUILD)/flow_gates \
	  FLOW_SDC=tests/cases/unmatched_port.sdc > $(BUILD)/flow_gates.log 2>&1 \
	  && grep -q "constraint faults" $(BUILD)/flow_gates.log

signoff-early: $(FLOW_DIR)/7_scan_stitch.odb
	signoff run signoff/acetate_pim.toml --early $(FLOW_DIR)/7_scan_stitch.def

# PICTURES
pictures: $(FLOW_DIR)/3_pdn.odb $(FLOW_DIR)/8_place.odb
	$(PYTHON) scripts/layout_picture.py $(FLOW_DIR)/3_pdn.def $(FLOW_DIR)/pictures/power_grid.png
	$(PYTHON) scripts/layout_picture.py --cells-only $(FLOW_DIR)/8_place.def $(FLOW_DIR)/pictures/placement.png

clean-flow:
	rm -rf $(FLOW_DIR)
