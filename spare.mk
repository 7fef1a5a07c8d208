# THE ECO-READY BASE (release 2.1)
# Release 2.0's function (the grade's synthesis, constraints and settings)
# on a layout of the same floorplan that holds spare cells: created after
# global placement and scan stitching where the plan puts them
# (scripts/spare_plan.py, flow/spares.tcl), and every pin where release 1.1
# has it (flow/settings/spare/pin_list.tcl). Its settings folder is read
# after the grade's. Everything of it is built under build/spare.

SPARE_DIR := $(BUILD)/spare
SPARE_FLOW := $(SPARE_DIR)/flow
SPARE_SETTINGS := flow/settings/fast flow/settings/spare
SPARE_VARS := FLOW_DIR=$(SPARE_FLOW) NETLIST=$(FAST_SYNTH)/acetate_pim.v FLOW_SDC=constraints/fast/flow.sdc \
	MODE_SDCS="$(FAST_MODE_SDCS)" FLOW_SETTINGS="$(SPARE_SETTINGS)" SPARES=1
SPARE_MAKE := $(MAKE) --no-print-directory $(SPARE_VARS)
# The layout whose spare plan and floorplan the spare check reads
SPARE_PLAN_FLOW ?= $(SPARE_FLOW)
SPARE_CHECK = $(PYTHON) scripts/spare_check.py --plan $(SPARE_PLAN_FLOW)/spare_plan.tcl --floor $(SPARE_PLAN_FLOW)/4_pins.def --settings flow/settings/spares.tcl \
	--platform $(PLATFORM_DIR)

ifeq ($(SPARES),1)
# The plan of the clusters, from the floorplan's rows, macros, halos and
# taps and from the netlist's cell use. Rewritten only when it changes.
$(FLOW_DIR)/spare_plan.tcl: $(FLOW_DIR)/4_pins.odb $(NETLIST) flow/settings/spares.tcl scripts/spare_plan.py \
    scripts/spares.py scripts/layout_db.py
	@echo "== spare plan"
	@$(PYTHON) scripts/spare_plan.py $(FLOW_DIR)/4_pins.def --netlist $(NETLIST) --settings flow/settings/spares.tcl \
	  --platform $(PLATFORM_DIR) --out $@.new --report $(FLOW_DIR)/spare_plan.txt > $(FLOW_DIR)/spare_plan.log \
	  || { cat $(FLOW_DIR)/spare_plan.log; rm -f $@.new; exit 1; }
	@cat $(FLOW_DIR)/spare_plan.txt
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# After the spare stage and every stage behind it, each spare must keep its
# planned master, place and ties, and the count by region and the reach of
# each type must hold.
SPARE_STAGES := 7_spares 8_place 9_cts 10_global_route 11_detailed_route 12_fill final
stage_check = $(if $(filter $(1),$(SPARE_STAGES)),$(SPARE_CHECK) $(FLOW_DIR)/$(1).def > $(FLOW_DIR)/$(1).spares \
	|| { cat $(FLOW_DIR)/$(1).spares; exit 1; }; tail -n 1 $(FLOW_DIR)/$(1).spares;)
endif

.PHONY: spare-place spare-cts spare-route spare-layout spare-report spare-pin-list spare-pin-list-check \
	spare-check

# LAYOUT
spare-place: fast-synth
	@$(SPARE_MAKE) place-report

spare-cts: fast-synth
	@$(SPARE_MAKE) cts-report

spare-route: fast-synth
	@$(SPARE_MAKE) route-report

# The ECO rounds rewrite the final files, which the spare check reads again.
spare-layout: fast-synth
	@$(SPARE_MAKE) eco
	@$(SPARE_MAKE) spare-check SPARE_DEF=$(SPARE_FLOW)/final.def

spare-report:
	@$(SPARE_MAKE) FLOW_STAGES=0 final-report hold-report slack-report

# The spare check alone on one DEF of the layout
SPARE_DEF ?= $(FLOW_DIR)/final.def
spare-check:
	$(SPARE_CHECK) $(SPARE_DEF)

# PINS
# The pin list from release 1.1's final DEF, and its check: the committed
# list must equal one written again from that DEF.
SPARE_PIN_SOURCE := release 1.1's final DEF (make eco1-layout, build/eco1/flow/final.def)

spare-pin-list: eco1-layout
	$(PYTHON) scripts/pin_list.py $(ECO1_FLOW)/final.def flow/settings/spare/pin_list.tcl --source "$(SPARE_PIN_SOURCE)"

spare-pin-list-check: eco1-layout
	@mkdir -p $(SPARE_DIR)
	$(PYTHON) scripts/pin_list.py $(ECO1_FLOW)/final.def $(SPARE_DIR)/pin_list.tcl --source "$(SPARE_PIN_SOURCE)"
	cmp $(SPARE_DIR)/pin_list.tcl flow/settings/spare/pin_list.tcl

# THE 1.0 GHZ BIN
# The same final files, copied into a folder of their own, where the
# reports read them under release 1.x's constraints without a flow.
SPARE_1000 := $(SPARE_DIR)/bin_1000
SPARE_1000_MAKE := $(MAKE) --no-print-directory FLOW_STAGES=0 FLOW_DIR=$(SPARE_1000)

.PHONY: spare-1000-files
spare-1000-files:
	@test -s $(SPARE_FLOW)/final.odb || { echo "spare: no final layout; make spare-layout first"; exit 1; }
	@mkdir -p $(SPARE_1000)
	@for file in final.odb final.def final.spef final.v final.gds; do \
	  cmp -s $(SPARE_FLOW)/$$file $(SPARE_1000)/$$file || cp $(SPARE_FLOW)/$$file $(SPARE_1000)/$$file; \
	done

# OUR SCRIPTS ON 2.1'S LAYOUT, IN EACH BIN
# Skew and insertion in both rate modes, SLVT share over the functional
# cells (spares beside it) and utilization over the L (the final report);
# the scan shift through every chain and the four-state check after reset
# at the bin's clk_hi period; the spare check on the final DEF; and the
# SLVT script's failure when the limit lies between the share with and
# without the spares.
.PHONY: spare-scripts spare-scripts-1000 spare-slvt-bad
spare-scripts:
	@$(SPARE_MAKE) FLOW_STAGES=0 final-report
	@$(SPARE_MAKE) spare-check SPARE_DEF=$(SPARE_FLOW)/final.def
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SPARE_FLOW)/final.v SCAN_WORK=$(SPARE_DIR)/scan SCAN_ARGS="--spare-prefix spare_" \
	  TB_PERIOD_NS=$(FAST_PERIOD_NS)
	$(MAKE) --no-print-directory xprop-gate NETLIST=$(SPARE_FLOW)/final.v XPROP_WORK=$(SPARE_DIR)/xprop \
	  TB_PERIOD_NS=$(FAST_PERIOD_NS)
	$(MAKE) --no-print-directory spare-slvt-bad
	$(MAKE) --no-print-directory spare-scripts-1000

spare-scripts-1000: spare-1000-files
	@$(SPARE_1000_MAKE) final-report
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SPARE_1000)/final.v SCAN_WORK=$(SPARE_1000)/scan SCAN_ARGS="--spare-prefix spare_"
	$(MAKE) --no-print-directory xprop-gate NETLIST=$(SPARE_1000)/final.v XPROP_WORK=$(SPARE_1000)/xprop

spare-slvt-bad:
	@share=$$($(PYTHON) scripts/slvt_share.py $(SPARE_FLOW)/final.def | sed -n 's/^FIGURE slvt_share_pct //p'); \
	mixed=$$($(PYTHON) scripts/slvt_share.py $(SPARE_FLOW)/final.def | sed -n 's/^FIGURE slvt_share_with_spares_pct //p'); \
	test -n "$$share" -a -n "$$mixed" || { echo "spare-slvt-bad: no share figures"; exit 1; }; \
	limit=$$(echo "$$share $$mixed" | awk '{printf "%.3f", ($$1 + $$2) / 2}'); \
	echo "SLVT share $$share % over functional cells, $$mixed % with the spares; limit set to $$limit %"; \
	! $(PYTHON) scripts/slvt_share.py $(SPARE_FLOW)/final.def --max-share $$limit

# REPORTS OF EACH BIN
# Worst setup and hold of every mode at both corners and the worst hold
# endpoints, under each bin's constraints.
.PHONY: spare-slack spare-forwarded-clocks
spare-slack: spare-1000-files
	@$(SPARE_MAKE) FLOW_STAGES=0 slack-report hold-report
	@$(SPARE_1000_MAKE) slack-report hold-report

spare-forwarded-clocks: spare-1000-files
	@$(SPARE_MAKE) FLOW_STAGES=0 forwarded-clocks
	@$(SPARE_1000_MAKE) forwarded-clocks

# CI
# 2.1's flow through global placement, scan stitching and spare creation,
# with the checks of the other layouts, the spare check and its failure on
# a layout with one cluster removed, and the equivalence proof of that
# netlist.
.PHONY: spare-ci-place spare-check-floorplan spare-check-floorplan-bad spare-check-spares-bad \
	spare-check-flow-gates spare-equiv-ci
spare-ci-place: fast-synth
	@$(SPARE_MAKE) $(SPARE_FLOW)/7_spares.odb

spare-check-floorplan: spare-ci-place
	$(PYTHON) scripts/check_floorplan.py $(SPARE_FLOW)/7_spares.def --spare-prefix spare_
	@$(SPARE_MAKE) spare-check SPARE_DEF=$(SPARE_FLOW)/7_spares.def

# As for the other layouts: one translation macro turned to FS and the
# pin-side halos deleted, now in the spare stage's DEF.
spare-check-floorplan-bad: spare-ci-place
	sed -E -e '/u_nat\.g_way\\\[1\\\]\.u_sram\.u_macro fakeram/ s/\) N ;/) FS ;/' \
	  -e '/^BLOCKAGES/,/^END BLOCKAGES/d' $(SPARE_FLOW)/7_spares.def > $(SPARE_DIR)/mutated.def
	! $(PYTHON) scripts/check_floorplan.py $(SPARE_DIR)/mutated.def --spare-prefix spare_ > $(SPARE_DIR)/mutated.txt
	grep -E '^FAIL' $(SPARE_DIR)/mutated.txt
	! grep -q '^FAIL spare flops' $(SPARE_DIR)/mutated.txt

# Cluster c040, a grid cluster at the foot of the north arm, is taken out of the spare
# stage's DEF: the check must fail on the count and the reach.
SPARE_BAD_CLUSTER := c040
spare-check-spares-bad: spare-ci-place
	grep -v -E '^ *- spare_$(SPARE_BAD_CLUSTER)_' $(SPARE_FLOW)/7_spares.def > $(SPARE_DIR)/one_cluster_less.def
	! $(SPARE_CHECK) $(SPARE_DIR)/one_cluster_less.def > $(SPARE_DIR)/one_cluster_less.txt
	cat $(SPARE_DIR)/one_cluster_less.txt
	grep -q '^FAIL region' $(SPARE_DIR)/one_cluster_less.txt
	grep -q '^FAIL reach' $(SPARE_DIR)/one_cluster_less.txt

spare-check-flow-gates: fast-synth
	rm -rf $(SPARE_DIR)/flow_gates
	! $(SPARE_MAKE) floorplan FLOW_DIR=$(SPARE_DIR)/flow_gates \
	  FLOW_SDC=tests/cases/unmatched_port.sdc > $(SPARE_DIR)/flow_gates.log 2>&1 \
	  && grep -q "constraint faults" $(SPARE_DIR)/flow_gates.log

spare-equiv-ci: spare-ci-place
	$(MAKE) --no-print-directory equiv $(FAST_SYNTH_VARS) EQUIV_NETLIST=$(SPARE_FLOW)/7_spares.v

# Release 2.2 is an ECO on release 2.1's layout, whose placed database CI
# builds.
.PHONY: eco2-signoff-early
eco2-signoff-early: spare-ci-place
	@$(call early_runs,acetate_pim_eco2:$(SPARE_FLOW)/7_spares.def:$(BUILD)/signoff-eco2-early \
	  acetate_pim_eco2_1000:$(SPARE_FLOW)/7_spares.def:$(BUILD)/signoff-eco2-1000-early)

# VIEWS
# 2.1's hand-off views, one folder for each bin, each with the GDS, LEF,
# netlist and SPEF (written from the same layout, and compared byte for
# byte) and that bin's timing models and constraints of each mode.
SPARE_VIEWS_1200 := VIEWS_SOURCE=$(SPARE_FLOW) VIEWS_DIR=$(SPARE_DIR)/views/bin_1200 MODE_SDCS="$(FAST_MODE_SDCS)" \
	FLOW_SETTINGS="$(SPARE_SETTINGS)"
SPARE_VIEWS_1000 := VIEWS_SOURCE=$(SPARE_FLOW) VIEWS_DIR=$(SPARE_DIR)/views/bin_1000 \
	FLOW_SETTINGS="$(SPARE_SETTINGS)"
SPARE_VIEWS_COMMON := acetate_pim.gds acetate_pim.lef acetate_pim.v acetate_pim_SS.spef acetate_pim_FF.spef

.PHONY: spare-views spare-views-check spare-views-check-bad spare-lef-pins
spare-views:
	@$(MAKE) --no-print-directory $(SPARE_VIEWS_1200) views
	@$(MAKE) --no-print-directory $(SPARE_VIEWS_1000) views
	@for file in $(SPARE_VIEWS_COMMON); do \
	  cmp $(SPARE_DIR)/views/bin_1200/$$file $(SPARE_DIR)/views/bin_1000/$$file || exit 1; \
	done; echo "spare-views: $(SPARE_VIEWS_COMMON) equal in both bins"

spare-views-check:
	@$(MAKE) --no-print-directory $(SPARE_VIEWS_1200) views-check
	@$(MAKE) --no-print-directory $(SPARE_VIEWS_1000) views-check

spare-views-check-bad:
	@$(MAKE) --no-print-directory $(SPARE_VIEWS_1200) views-check-bad
	@$(MAKE) --no-print-directory $(SPARE_VIEWS_1000) views-check-bad

# The abstract's pins against release 1.1's (make views), shape by shape
spare-lef-pins:
	$(PYTHON) scripts/lef_pins.py $(BUILD)/views/acetate_pim.lef $(SPARE_DIR)/views/bin_1200/acetate_pim.lef

# The comparison must fail on the grade's abstract, whose south-edge pins
# stand apart from release 1.1's.
.PHONY: spare-lef-pins-bad
spare-lef-pins-bad:
	! $(PYTHON) scripts/lef_pins.py $(BUILD)/views/acetate_pim.lef $(FAST_DIR)/views/acetate_pim.lef

# The map of the spare clusters over the floorplan (doc/spare_map.svg)
.PHONY: spare-map
spare-map:
	$(PYTHON) scripts/spare_map.py $(SPARE_FLOW)/4_pins.def $(SPARE_FLOW)/spare_plan.tcl $(SPARE_DIR)/spare_map.svg \
	  --platform $(PLATFORM_DIR)

# A chained functional flop renamed as a spare must fail the floorplan
# check's spare rule.
.PHONY: spare-check-chain-bad
spare-check-chain-bad: spare-ci-place
	name=$$(awk '$$1 == "-" && $$3 ~ /^SDFH/ && $$2 !~ /^spare_/ {print $$2; exit}' $(SPARE_FLOW)/7_spares.def); \
	test -n "$$name"; \
	N="$$name" perl -pe 's/\Q$$ENV{N}\E(?=[\s)])/spare_on_chain/g' $(SPARE_FLOW)/7_spares.def > $(SPARE_DIR)/spare_on_chain.def; \
	! $(PYTHON) scripts/check_floorplan.py $(SPARE_DIR)/spare_on_chain.def --spare-prefix spare_ > $(SPARE_DIR)/spare_on_chain.txt; \
	grep '^FAIL spare flops' $(SPARE_DIR)/spare_on_chain.txt
