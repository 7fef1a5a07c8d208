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
# Folders of settings files read after the first grade's, file by file and
# in this order (flow/common.tcl); empty for releases 1.0 and 1.1.
FLOW_SETTINGS ?=

-include tools/synth.mk
include tools/flow.mk
include tools/sim.mk
include integration.mk
include views.mk

export FLOW_DIR NETLIST FLOW_SDC MODE_SDCS PLATFORM_DIR OPENROAD FLOW_SETTINGS

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, not their
# dates: each stamp holds the sums of its inputs and is rewritten only when
# they differ.
stamp = mkdir -p $(@D); \
	{ echo "$(NETLIST) $(FLOW_SDC) $(MODE_SDCS) $(PLATFORM_DIR) $(FLOW_SETTINGS)"; sha256sum $(1); } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_COMMON := flow/common.tcl flow/settings/common.tcl tools/flow.mk $(wildcard $(addsuffix /*.tcl,$(FLOW_SETTINGS)))
# The flow's constraints source the mode files, so a timed stage takes them
# all, those of its own folder too.
# A flow's constraints that source another folder's name it in FLOW_SDC_SOURCES.
FLOW_SDC_SOURCES ?=
TIMING_INPUTS := $(sort $(FLOW_SDC) $(FLOW_SDC_SOURCES) $(wildcard constraints/*.sdc $(dir $(FLOW_SDC))*.sdc))

# stage NAME, INPUTS, EXTRA CHECK
define stage
$(FLOW_DIR)/$(1).stamp: $(2) $(FLOW_COMMON) flow/$(1:$(firstword $(subst _, ,$(1)))_%=%).tcl FORCE
	@$$(call stamp,$(2) $(FLOW_COMMON) flow/$(1:$(firstword $(subst _, ,$(1)))_%=%).tcl)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	@echo "== $(1)"
	@$$(call run_pnr,flow/$(1:$(firstword $(subst _, ,$(1)))_%=%).tcl,$(FLOW_DIR)/$(1).log); \
	$$(call check_pnr_log,$(FLOW_DIR)/$(1).log); \
	$(3) \
	$$(call stage_check,$(1)) \
	echo "$(1) $$$$(cat $(FLOW_DIR)/$(1).log.usage)" >> $(FLOW_DIR)/times.txt
endef

# A check that a layout runs on the database of every stage, after the
# stage's own checks (spare.mk); none by default.
stage_check =

# The stage that placement repair starts from: scan stitching, or the spare
# cells' stage where SPARES is 1 (spare.mk).
SPARES ?=
PLACE_FROM := $(if $(filter 1,$(SPARES)),7_spares,7_scan_stitch)
export PLACE_FROM

# STAGES
# A FLOW_DIR that holds a layout built elsewhere, such as ECO 1's, is read
# with FLOW_STAGES=0: its final files then have no rule, so the reports and
# checks below read them as they stand and never run the flow there.
FLOW_STAGES ?= 1
ifeq ($(FLOW_STAGES),1)
$(eval $(call stage,1_floorplan,$(NETLIST) $(FLOW_SDC) $(FLOW_SDC_SOURCES) flow/settings/floorplan.tcl))
$(eval $(call stage,2_macros,$(FLOW_DIR)/1_floorplan.odb flow/settings/macros.tcl))
$(eval $(call stage,3_pdn,$(FLOW_DIR)/2_macros.odb flow/settings/pdn.tcl))
$(eval $(call stage,4_pins,$(FLOW_DIR)/3_pdn.odb $(FLOW_SDC) $(FLOW_SDC_SOURCES) flow/settings/pins.tcl))
$(eval $(call stage,5_scan_swap,$(FLOW_DIR)/4_pins.odb flow/settings/scan.tcl))
$(eval $(call stage,6_global_place,$(FLOW_DIR)/5_scan_swap.odb $(FLOW_SDC) $(FLOW_SDC_SOURCES) flow/settings/place.tcl))
$(eval $(call stage,7_scan_stitch,$(FLOW_DIR)/6_global_place.odb $(FLOW_SDC) $(FLOW_SDC_SOURCES) flow/settings/scan.tcl))
ifeq ($(SPARES),1)
$(eval $(call stage,7_spares,$(FLOW_DIR)/7_scan_stitch.odb $(FLOW_DIR)/spare_plan.tcl flow/settings/spares.tcl))
endif
$(eval $(call stage,8_place,$(FLOW_DIR)/$(PLACE_FROM).odb $(FLOW_SDC) $(FLOW_SDC_SOURCES) flow/settings/place.tcl))
$(eval $(call stage,9_cts,$(FLOW_DIR)/8_place.odb $(TIMING_INPUTS) flow/settings/cts.tcl flow/settings/macros.tcl))
$(eval $(call stage,10_global_route,$(FLOW_DIR)/9_cts.odb $(TIMING_INPUTS) flow/settings/route.tcl,$$(call check_overflow,$(FLOW_DIR)/10_global_route.log);))
$(eval $(call stage,11_detailed_route,$(FLOW_DIR)/10_global_route.odb $(TIMING_INPUTS) flow/settings/route.tcl))
$(eval $(call stage,12_fill,$(FLOW_DIR)/11_detailed_route.odb flow/settings/finish.tcl))
$(eval $(call stage,final,$(FLOW_DIR)/12_fill.odb $(TIMING_INPUTS) flow/settings/finish.tcl))

# GDS
# The routed DEF streamed with the kit's layer map, each cell an instance
# of the kit's drawn layout.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb scripts/merge_gds.py scripts/layout_db.py
	@echo "== gds"
	@start=$$(date +%s); \
	$(PYTHON) scripts/merge_gds.py $(FLOW_DIR)/final.def $@.new > $(FLOW_DIR)/gds.log 2>&1 \
	  || { cat $(FLOW_DIR)/gds.log; rm -f $@.new; exit 1; }; \
	mv $@.new $@; cat $(FLOW_DIR)/gds.log; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/times.txt
endif

# ECO
# Each mode is checked alone at each corner on the final layout, as
# sign-off checks it. A round of the ECO mends the endpoints that the
# checks list, routes the change and writes the final files again. The
# rounds go on until the checks list nothing, or fail after ECO_ROUNDS.
ECO_CORNERS := slow fast
ECO_ROUNDS := 3

eco_checks = rm -f $(FLOW_DIR)/eco_misses.*; \
	for entry in $(MODE_SDCS); do \
	  for corner in $(ECO_CORNERS); do \
	    mode=$${entry%%:*}; \
	    ECO_MODE=$$mode ECO_CORNER=$$corner ECO_SDC=$${entry\#*:} \
	      $(call run_pnr,flow/eco_check.tcl,$(FLOW_DIR)/eco_check_$${mode}_$$corner.log); \
	    $(call check_pnr_log,$(FLOW_DIR)/eco_check_$${mode}_$$corner.log); \
	  done; \
	done; \
	if [ $$(ls $(FLOW_DIR)/eco_misses.* | wc -l) -ne $$(( $(words $(MODE_SDCS)) * $(words $(ECO_CORNERS)) )) ]; then \
	  echo "eco: a mode or corner was not checked"; exit 1; fi

.PHONY: eco eco-rounds
eco: $(FLOW_DIR)/final.odb
	@$(MAKE) --no-print-directory eco-rounds
	$(PYTHON) scripts/merge_gds.py $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds

# The rounds alone, on the final files in FLOW_DIR, which they do not build
eco-rounds:
	@echo "== eco"
	@round=0; \
	while $(eco_checks); grep . $(FLOW_DIR)/eco_misses.*; do \
	  if [ $$round -ge $(ECO_ROUNDS) ]; then echo "eco: endpoints still miss after $$round rounds"; exit 1; fi; \
	  round=$$(( round + 1 )); \
	  $(call run_pnr,flow/eco.tcl,$(FLOW_DIR)/eco_$$round.log); \
	  $(call check_pnr_log,$(FLOW_DIR)/eco_$$round.log); \
	  echo "eco round $$round $$(cat $(FLOW_DIR)/eco_$$round.log.usage)" >> $(FLOW_DIR)/times.txt; \
	done; \
	echo "eco: nothing misses after $$round rounds"

.PHONY: floorplan macros pdn pins scan-swap global-place scan-stitch place cts route finish gds layout FORCE
floorplan: $(FLOW_DIR)/1_floorplan.odb
macros: $(FLOW_DIR)/2_macros.odb
pdn: $(FLOW_DIR)/3_pdn.odb
pins: $(FLOW_DIR)/4_pins.odb
scan-swap: $(FLOW_DIR)/5_scan_swap.odb
global-place: $(FLOW_DIR)/6_global_place.odb
scan-stitch: $(FLOW_DIR)/7_scan_stitch.odb
place: $(FLOW_DIR)/8_place.odb
cts: $(FLOW_DIR)/9_cts.odb
route: $(FLOW_DIR)/11_detailed_route.odb
finish: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
layout: gds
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

# REPORTS BEHIND THE TREE
# Setup and hold in each mode's own constraints at both corners, with the
# clocks propagated, and core skew and insertion in both rate modes.
CLOCK_MODES := $(filter full:% reduced:%,$(MODE_SDCS))
# Corners of each timing session behind the tree: both in one session, or
# each alone (REPORT_SESSIONS="slow fast"), as sign-off times them.
REPORT_SESSIONS ?= slow,fast

# tree_report STAGE
define tree_report
$(FLOW_DIR)/$(1).report: $(FLOW_DIR)/$(1).odb flow/report_timing.tcl flow/report_clock.tcl \
    scripts/clock_tree_check.py $(wildcard constraints/*.sdc)
	@rm -f $$@
	@for entry in $$(MODE_SDCS); do \
	  mode=$$$${entry%%:*}; \
	  for corners in $$(REPORT_SESSIONS); do \
	    log=$$(FLOW_DIR)/$(1)_$$$$mode.log; \
	    if [ $$$$corners != slow,fast ]; then log=$$(FLOW_DIR)/$(1)_$$$${mode}_$$$$corners.log; fi; \
	    REPORT_STAGE=$(1) REPORT_MODE=$$$$mode REPORT_SDC=$$$${entry#*:} REPORT_TREE=1 REPORT_CORNERS=$$$$corners \
	      $$(call run_pnr,flow/report_timing.tcl,$$$$log); \
	    $$(call check_pnr_log,$$$$log); \
	    cat $$(FLOW_DIR)/$(1).$$$$mode.timing >> $$@.new; \
	  done; \
	done
	@for entry in $$(CLOCK_MODES); do \
	  mode=$$$${entry%%:*}; \
	  REPORT_STAGE=$(1) REPORT_MODE=$$$$mode REPORT_SDC=$$$${entry#*:} \
	    $$(call run_pnr,flow/report_clock.tcl,$$(FLOW_DIR)/$(1)_clock_$$$$mode.log); \
	  $$(call check_pnr_log,$$(FLOW_DIR)/$(1)_clock_$$$$mode.log); \
	done
	@$$(PYTHON) scripts/clock_tree_check.py $$(CLOCK_CHECK_ARGS) $$(foreach entry,$$(CLOCK_MODES),$$(FLOW_DIR)/$(1).$$(firstword $$(subst :, ,$$(entry))).clock) \
	  >> $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@$$(PYTHON) scripts/slvt_share.py $$(FLOW_DIR)/$(1).def >> $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@$$(PYTHON) scripts/utilization.py $$(FLOW_DIR)/$(1).def >> $$@.new
	@mv $$@.new $$@
	@cat $$@
endef

$(eval $(call tree_report,9_cts))
$(eval $(call tree_report,10_global_route))
$(eval $(call tree_report,final))

.PHONY: cts-report route-report final-report
cts-report: $(FLOW_DIR)/9_cts.report
route-report: $(FLOW_DIR)/10_global_route.report
final-report: $(FLOW_DIR)/final.report

# The worst hold endpoints of each mode at each corner, one session each,
# on the final layout.
HOLD_COUNT ?= 10

.PHONY: hold-report
hold-report: $(FLOW_DIR)/final.odb
	@for entry in $(MODE_SDCS); do \
	  for corner in $(ECO_CORNERS); do \
	    mode=$${entry%%:*}; \
	    HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_SDC=$${entry#*:} HOLD_COUNT=$(HOLD_COUNT) \
	      $(call run_pnr,flow/report_hold.tcl,$(FLOW_DIR)/hold_$${mode}_$$corner.log); \
	    $(call check_pnr_log,$(FLOW_DIR)/hold_$${mode}_$$corner.log); \
	    test $$(wc -l < $(FLOW_DIR)/hold.$$mode.$$corner) -eq $(HOLD_COUNT) \
	      || { echo "hold-report: $$mode $$corner lists too few endpoints"; exit 1; }; \
	    echo "$$mode $$corner"; cat $(FLOW_DIR)/hold.$$mode.$$corner; \
	  done; \
	done

# Worst setup and hold slack, total negative slack and worst endpoint of
# each mode at each corner, one session each, on the final layout.
.PHONY: slack-report
slack-report: $(FLOW_DIR)/final.odb
	@rm -f $(FLOW_DIR)/slack.txt
	@for entry in $(MODE_SDCS); do \
	  for corner in $(ECO_CORNERS); do \
	    mode=$${entry%%:*}; \
	    SLACK_MODE=$$mode SLACK_CORNER=$$corner SLACK_SDC=$${entry#*:} \
	      $(call run_pnr,flow/report_slack.tcl,$(FLOW_DIR)/slack_$${mode}_$$corner.log); \
	    $(call check_pnr_log,$(FLOW_DIR)/slack_$${mode}_$$corner.log); \
	    cat $(FLOW_DIR)/slack.$$mode.$$corner >> $(FLOW_DIR)/slack.txt; \
	  done; \
	done
	@test $$(wc -l < $(FLOW_DIR)/slack.txt) -eq $$(( $(words $(MODE_SDCS)) * $(words $(ECO_CORNERS)) )) \
	  || { echo "slack-report: a mode or corner is missing"; exit 1; }
	@cat $(FLOW_DIR)/slack.txt

# The clock tree check must fail on the placed tree with a skew limit
# below the measured skew.
.PHONY: check-clock-bad
check-clock-bad: $(FLOW_DIR)/9_cts.report
	! $(PYTHON) scripts/clock_tree_check.py $(foreach entry,$(CLOCK_MODES),$(FLOW_DIR)/9_cts.$(firstword $(subst :, ,$(entry))).clock) \
	  --max-skew 1

# CI
# The flow through global placement and scan stitching, the netlist of which
# the equivalence check takes, and the floorplan and scan check on its DEF.
.PHONY: ci ci-place check-floorplan check-place check-floorplan-bad check-flow-gates pictures clean-flow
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

# early_runs CONFIG:DATABASE:FOLDER ...
# Sign-off's early checks of several configurations side by side, each in a
# folder of its own with its log beside it. Every run must pass.
early_runs = pids=""; \
	for entry in $(1); do \
	  config=$${entry%%:*}; rest=$${entry\#*:}; database=$${rest%%:*}; folder=$${rest\#*:}; \
	  mkdir -p $$(dirname $$folder); \
	  signoff run signoff/$$config.toml --early $$database --out $$folder > $$folder.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for entry in $(1); do grep -h '^SIGNOFF' $${entry\#\#*:}.log || echo "$${entry%%:*}: no verdict"; done; \
	exit $$status

# PICTURES
pictures: $(FLOW_DIR)/3_pdn.odb $(FLOW_DIR)/8_place.odb
	$(PYTHON) scripts/layout_picture.py $(FLOW_DIR)/3_pdn.def $(FLOW_DIR)/pictures/power_grid.png
	$(PYTHON) scripts/layout_picture.py --cells-only $(FLOW_DIR)/8_place.def $(FLOW_DIR)/pictures/placement.png

# Small picture of the routed block for the README
.PHONY: layout-picture
layout-picture: $(FLOW_DIR)/final.odb
	$(PYTHON) scripts/layout_picture.py --width 600 $(FLOW_DIR)/final.def $(FLOW_DIR)/pictures/layout.png

clean-flow:
	rm -rf $(FLOW_DIR)

# CHECKS OF THE TEAM
.PHONY: model-check unit equiv-ci signoff scripts-signoff
model-check:
	$(PYTHON) -m model.selftest

unit:
	$(MAKE) --no-print-directory -C tests/unit/clocking
	bash tests/unit/front/run_bench.sh $(MAX_INNER_OFFSET) 1500 1
	$(PYTHON) tests/unit/back/run_back.py --front

# The equivalence check of the netlist that CI's flow ends with.
equiv-ci: $(FLOW_DIR)/7_scan_stitch.odb
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW_DIR)/7_scan_stitch.v

# Our own scripts on the routed design: scan shift through every chain, the
# four-state check on the final netlist, skew and insertion, SLVT share and
# utilization over the L (the last three in the final report).
scripts-signoff: $(FLOW_DIR)/final.report
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_DIR)/final.v
	$(MAKE) --no-print-directory xprop-gate NETLIST=$(FLOW_DIR)/final.v

# The six configurations of releases 2.2, 2.3 and 3.1 from a clean
# checkout, outside CI. The earlier releases that they start from or
# compare with are built without a sign-off run, and each must come out
# with the MD5 it was released with: release 1.0's layout and hold ECO,
# ECO 1 on it (release 1.1) and its hand-off views, release 2.0's
# synthesis, and release 2.1's layout with spare cells, whose pin list is
# checked against release 1.1's final DEF. Release 2.2: the patched
# synthesis, the committed spare map checked against its generator, ECO 2
# on release 2.1's routed database, the whole sign-off run of both bins and
# our scripts in each bin. Release 2.3: the patched synthesis, the design
# files checked against release 2.2's, the low-power die to GDS, the whole
# sign-off run of both bins, our scripts on its layout, and its hand-off
# views read back with their pins compared to release 1.1's. Release 3.1:
# the rectangle's pin stage held to release 3.0's (make rect-pins-gate),
# then the rectangular die to GDS from release 2.3's netlist, the whole
# sign-off run of both bins with the release bars, our scripts in each bin,
# and its hand-off views read back with the ingress pins compared to
# release 1.1's.
#
# The patched sources and the synthesis of release 1.0 and of the grade are
# built first, one after another. Layouts of independent releases are then
# built side by side, at most three at a time, and SIGNOFF_JOBS sign-off
# runs at a time, each with its peak memory measured. A step whose inputs
# did not pass is not run, every other part runs on, and the target fails
# if any step failed or was not run.
#
# A run that was cut short is resumed by running make signoff again in the
# same clone. The layouts are keyed on the content of their inputs, each
# sign-off run on the content of all that it reads (signoff.mk), and each
# of our scripts on its layout's final files and every tracked file. A step
# whose key is unchanged since it passed is reused, and a sign-off run only
# where its kept verdict is SIGNOFF PASS. Each attempt logs to a folder of
# its own under build/signoff_all, and its results.txt lists the steps that
# were reused. scripts/signoff_all.py --dry-run prints what a resumed run
# would redo.
#
# A whole sign-off run peaks at 26 to 30 GB of the machine's 47 GB, so the
# runs go one at a time.
SIGNOFF_JOBS ?= 1

signoff:
	$(PYTHON) scripts/signoff_all.py --signoff-jobs $(SIGNOFF_JOBS)

include signoff.mk

include eco1.mk
include fast.mk
include spare.mk
include eco2.mk
include power.mk
include rect.mk
