# THE RECTANGULAR DIE (release 3.1)
# Release 2.3's function with the hclk reset mend, from its own patched
# sources and netlist, on a rectangle of the L's height: a floorplan of its
# own in the settings folder flow/settings/rect, read after release 2.3's,
# with release 2.1's strap plan and spare rules, release 2.3's macro clock
# gates and tree step, the ingress pins of release 1.1, release 3.0's south
# edge and the grade's constraints and Vt plan. Everything of it is built
# under build/rect.

include rect_async.mk

RECT_DIR := $(BUILD)/rect
RECT_FLOW := $(RECT_DIR)/flow

# SOURCES AND SYNTHESIS
# Release 2.3's patched sources with the hclk reset mend and its bench run
# applied after them, under build/rect/src, synthesized with release 2.3's
# settings.
RECT_SRC := $(RECT_DIR)/src
RECT_PATCHES := $(POWER_PATCHES) rect/hreset_rtl.patch rect/hreset_tb.patch
RECT_RTL := $(addprefix $(RECT_SRC)/,$(SYNTH_RTL))
RECT_TB := $(RECT_SRC)/tb/acetate_pim_tb.sv
RECT_SYNTH := $(RECT_DIR)/synth
RECT_SYNTH_VARS := SYNTH_DIR=$(RECT_SYNTH) SYNTH_RTL="$(RECT_RTL)" SYNTH_SDC=constraints/fast/full.sdc SYNTH_FLOP_VT=L
RECT_DESIGN := rect/design.json
RECT_DESIGN_1000 := rect/design_1000.json

.PHONY: rect-src rect-synth
# As power-src, with the patched benches beside the RTL
rect-src: SYNTH_RTL += $(ECO2_BENCHES)
rect-src:
	@mkdir -p $(RECT_DIR) $(RECT_SRC); copy=$$(mktemp -d $(CURDIR)/$(RECT_DIR)/src.XXXXXX); \
	cp --parents $(SYNTH_RTL) tb/acetate_pim_tb.sv $$copy/; \
	for patch in $(RECT_PATCHES); do \
	  test -f $$patch || { echo "rect: $$patch is missing"; rm -rf $$copy; exit 1; }; \
	  patch --quiet --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $$copy < $$patch \
	    || { echo "rect: $$patch does not apply"; rm -rf $$copy; exit 1; }; \
	done; \
	cd $$copy && for file in $$(find . -type f); do \
	  cmp -s $$file $(CURDIR)/$(RECT_SRC)/$$file || { install -D -m 644 $$file $(CURDIR)/$(RECT_SRC)/$$file.$$$$ \
	    && mv $(CURDIR)/$(RECT_SRC)/$$file.$$$$ $(CURDIR)/$(RECT_SRC)/$$file; }; \
	done; \
	rm -rf $$copy

rect-synth: rect-src
	@$(MAKE) --no-print-directory synth $(RECT_SYNTH_VARS)

# FOUR-STATE CHECK OF THE MENDED SOURCES
# The four-state bench of release 2.3 on this RTL at both periods, and the
# tree that the checks of the routed netlists run from
RECT_XPROP := $(RECT_DIR)/xprop

.PHONY: rect-xprop-src
rect-xprop-src: rect-src
	@$(MAKE) --no-print-directory eco2-xprop-src ECO2_CHECK_RTL=$(RECT_SRC)/rtl ECO2_XPROP=$(RECT_XPROP)

# HOST UNIT BENCH OF THE MENDED SOURCES
# Its runs from random states, then runs with the slave alone on the bus
# and its address phase registers starting as a write to CMD, which must
# come to nothing. Those runs must fail on release 2.3's RTL.
rect_host_files = $(addprefix $(CURDIR)/models/,ICGx1_ASAP7_75t_R.sv ICGx4_ASAP7_75t_R.sv AO222x2_ASAP7_75t_R.sv \
	AO22x2_ASAP7_75t_R.sv) $(addprefix $(abspath $(1))/,$(ECO2_HOST_RTL)) \
	$(CURDIR)/tests/unit/clocking/pim_core_standin.sv $(abspath $(RECT_SRC))/tests/unit/clocking/acetate_pim_host_tb.sv
RECT_POWERUP_RUN = $(1)/host/Vtb +verilator+seed+$(2) +verilator+rand+reset+2 +single_slave +powerup_write \
	> $(1)/host/powerup_$(2).log 2>&1 && grep -q '^BENCH PASS$$' $(1)/host/powerup_$(2).log \
	&& ! grep -q 'BENCH FAIL\|ERROR' $(1)/host/powerup_$(2).log

.PHONY: rect-unit rect-unit-unpatched
rect-unit: rect-src
	@$(MAKE) --no-print-directory -C tests/unit/clocking host BUILD=$(abspath $(RECT_DIR)/unit) \
	  HOST_FILES="$(call rect_host_files,$(RECT_SRC)/rtl)"
	@for seed in 1 2 3; do \
	  $(call RECT_POWERUP_RUN,$(RECT_DIR)/unit,$$seed) || { tail -n 20 $(RECT_DIR)/unit/host/powerup_$$seed.log; \
	    echo "host run seed=$$seed from a power-up write: failed"; exit 1; }; \
	  echo "host run seed=$$seed from a power-up write: BENCH PASS"; \
	done

rect-unit-unpatched: rect-src power-src
	@$(MAKE) --no-print-directory -C tests/unit/clocking $(abspath $(RECT_DIR)/unit_unpatched)/host/Vtb \
	  BUILD=$(abspath $(RECT_DIR)/unit_unpatched) HOST_FILES="$(call rect_host_files,$(POWER_SRC)/rtl)"
	@! ( $(call RECT_POWERUP_RUN,$(RECT_DIR)/unit_unpatched,1) ) \
	  || { echo "rect: the power-up write run passes on release 2.3's RTL"; exit 1; }
	@grep -m 2 'ERROR' $(RECT_DIR)/unit_unpatched/host/powerup_1.log
	@grep -q 'CMD after power-up: 0x020 reads 0x00020a01' $(RECT_DIR)/unit_unpatched/host/powerup_1.log \
	  || { echo "rect: no CMD failure after the power-up write on release 2.3's RTL"; exit 1; }
	@echo "rect: the power-up write run fails on release 2.3's RTL, as it must"

# BENCHES OF THE MENDED SOURCES
# Every run of both design files in four states, each log searched for the
# design's assertion messages as for release 2.3
.PHONY: rect-bench rect-bench-1000 rect-bench-unpatched
rect-bench: rect-src $(ECO2_ASSERTIONS)
	@mkdir -p $(RECT_DIR)/bench
	$(call eco2_bench,$(RECT_DESIGN),$(FAST_PERIOD_NS),$(RECT_DIR)/bench)

rect-bench-1000: rect-src $(ECO2_ASSERTIONS)
	@mkdir -p $(RECT_DIR)/bench_1000
	$(call eco2_bench,$(RECT_DESIGN_1000),1,$(RECT_DIR)/bench_1000)

# The hresetdata run must fail on release 2.3's sources in both bins: the
# cut clear and the cut translation write reach the table, and the cut
# SAMPLE_HI write reaches the core.
RECT_UNPATCHED := $(RECT_DIR)/unpatched

rect-bench-unpatched: rect-src power-src
	@mkdir -p $(RECT_UNPATCHED)
	@for entry in $(RECT_DESIGN):$(FAST_PERIOD_NS) $(RECT_DESIGN_1000):1; do \
	  design=$${entry%%:*}; period=$${entry#*:}; folder=$(RECT_UNPATCHED)/hresetdata_$$period; \
	  $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [name.replace("$(RECT_SRC)/", "$(POWER_SRC)/") for name in d["files"]]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $$design $(RECT_UNPATCHED)/design_$$period.json; \
	  ! $(MAKE) --no-print-directory bench BENCH_DESIGN=$(RECT_UNPATCHED)/design_$$period.json BENCH_ARGS=+test=hresetdata \
	    BENCH_PERIOD_NS=$$period BENCH_DIR=$$folder > /dev/null 2>&1 \
	    || { echo "rect: the hresetdata run passes on release 2.3's sources at $$period ns"; exit 1; }; \
	  for case in "CMD write cut by hresetn, clear on the bus, entry after hresetn" \
	      "CMD write cut by hresetn, translation write on the bus, entry after hresetn" \
	      "SAMPLE_HI write cut by hresetn: [0-9]* of [0-9]* packets whose partners were in the digest tables gave no record"; do \
	    grep -m 1 "hresetdata: $$case" $$folder/run.log \
	      || { echo "rect: no failure '$$case' at $$period ns"; exit 1; }; \
	  done; \
	done
	@echo "rect: the hresetdata run fails on release 2.3's sources in both bins, as it must"
RECT_SETTINGS := $(POWER_SETTINGS) flow/settings/rect
RECT_VARS := FLOW_DIR=$(RECT_FLOW) NETLIST=$(RECT_SYNTH)/acetate_pim.v FLOW_SDC=constraints/rect/flow.sdc \
	FLOW_SDC_SOURCES="$(wildcard constraints/fast/*.sdc)" \
	MODE_SDCS="$(RECT_MODE_SDCS)" FLOW_SETTINGS="$(RECT_SETTINGS)" SPARES=1 SPARE_PLAN_FLOW=$(RECT_FLOW) \
	CLOCK_CHECK_ARGS=--judge-macros REPORT_SESSIONS="slow fast"
RECT_MAKE := $(MAKE) --no-print-directory $(RECT_VARS)

# LAYOUT
.PHONY: rect-floorplan rect-place rect-cts rect-route rect-layout
rect-floorplan: rect-synth
	@$(RECT_MAKE) $(RECT_FLOW)/4_pins.odb

rect-place: rect-synth
	@$(RECT_MAKE) place-report

rect-cts: rect-synth
	@$(RECT_MAKE) cts-report

rect-route: rect-synth
	@$(RECT_MAKE) route-report

rect-layout: rect-synth
	@$(RECT_MAKE) $(RECT_FLOW)/final.odb
	@$(RECT_MAKE) forwarded-align
	@$(RECT_MAKE) hold-recover
	@ECO_GUARD=$(RECT_ECO_GUARD) $(RECT_MAKE) eco
	@$(RECT_MAKE) spare-check SPARE_DEF=$(RECT_FLOW)/final.def

# HOLD MARGIN
# Flat timing at a top level can read a block's hold paths 4 to 6 ps worse
# than the block alone, and sign-off's extraction read the worst endpoint
# 1.5 ps below ours (+4.7 against +6.3 ps). The ECO rounds mend every
# endpoint under 8 ps in our reading.
RECT_ECO_GUARD := 8

# FORWARDED CLOCK ALIGNMENT
# The tree stage aligns the forwarded clocks on placement estimates, and the
# registers' mean then grows more than a port's branch by the routed layout.
# Each round measures both rate modes at SS and FF on the extracted layout,
# one session each, and puts delay cells on the branch of every port that
# leads the mean by more than the tolerance. Hold and setup are mended by
# the ECO rounds after it.
FORWARDED_ALIGN = $(FLOW_DIR)/forwarded_align
FORWARDED_TOLERANCE := 20
# One cell's delay at SS and FF, as measured on release 3.0's layout, until a
# round measures it again
FORWARDED_NOMINAL := 22 12
FORWARDED_ROUNDS := 3

.PHONY: rect-forwarded-align forwarded-align
rect-forwarded-align:
	@$(RECT_MAKE) forwarded-align

# The rounds alone, in the flow variables of the caller
forwarded-align:
	@test -s $(FLOW_DIR)/final.odb || { echo "forwarded-align: no final layout in $(FLOW_DIR)"; exit 1; }
	@rm -rf $(FORWARDED_ALIGN); mkdir -p $(FORWARDED_ALIGN)
	@round=0; \
	while true; do \
	  round=$$(( round + 1 )); \
	  $(MAKE) --no-print-directory FLOW_STAGES=0 forwarded-clocks INTEGRATION_DIR=$(FORWARDED_ALIGN)/round_$$round > $(FORWARDED_ALIGN)/round_$$round.log; \
	  cells=$$($(PYTHON) scripts/forwarded_align.py --tolerance $(FORWARDED_TOLERANCE) --nominal $(FORWARDED_NOMINAL) \
	    --state $(FORWARDED_ALIGN)/state.json --port s_axis_aclk --port m_axis_aclk $(FORWARDED_ALIGN)/round_$$round/forwarded_*.table); \
	  if [ -z "$$cells" ]; then echo "forwarded clocks: within $(FORWARDED_TOLERANCE) ps after $$((round - 1)) rounds"; break; fi; \
	  if [ $$round -gt $(FORWARDED_ROUNDS) ]; then echo "forwarded clocks: still off after $(FORWARDED_ROUNDS) rounds"; exit 1; fi; \
	  echo "forwarded clocks: round $$round adds $$cells"; \
	  FORWARDED_CELLS="$$cells" $(call run_pnr,flow/forwarded_align.tcl,$(FLOW_DIR)/forwarded_$$round.log); \
	  $(call check_pnr_log,$(FLOW_DIR)/forwarded_$$round.log); \
	  echo "forwarded round $$round $$(cat $(FLOW_DIR)/forwarded_$$round.log.usage)" >> $(FLOW_DIR)/times.txt; \
	done


# CI
# The flow through global placement, scan stitching and spare creation, the
# floorplan, scan and spare check on its DEF (rect_checks.mk), the
# equivalence proof of that netlist, and the sign-off command's function
# checks and early checks of both bins.
.PHONY: rect-ci-place rect-equiv-ci rect-signoff-ci rect-signoff-early
rect-ci-place: rect-synth
	@$(RECT_MAKE) $(RECT_FLOW)/7_spares.odb

rect-equiv-ci: rect-ci-place
	$(MAKE) --no-print-directory equiv $(RECT_SYNTH_VARS) EQUIV_NETLIST=$(RECT_FLOW)/7_spares.v

rect-signoff-ci: rect-src
	signoff run signoff/acetate_pim_rect.toml --only lock,design,bench --out $(BUILD)/signoff-rect-ci
	signoff run signoff/acetate_pim_rect_1000.toml --only lock,design,bench --out $(BUILD)/signoff-rect-1000-ci

rect-signoff-early: rect-ci-place
	@$(call early_runs,acetate_pim_rect:$(RECT_FLOW)/7_spares.def:$(BUILD)/signoff-rect-early \
	  acetate_pim_rect_1000:$(RECT_FLOW)/7_spares.def:$(BUILD)/signoff-rect-1000-early)

# HOLD BUFFERS ON THE WORST SETUP PATHS
# The tree stage mends hold on placement estimates with a margin. On the
# extracted layout, a hold buffer on one of the worst setup paths from an
# input port at full rate goes where every hold path through it keeps the
# margin without it.
RECOVER_PATHS := 20

.PHONY: rect-hold-recover hold-recover
rect-hold-recover:
	@$(RECT_MAKE) hold-recover

hold-recover:
	@test -s $(FLOW_DIR)/final.odb || { echo "hold-recover: no final layout in $(FLOW_DIR)"; exit 1; }
	@RECOVER_SDC=$(patsubst full:%,%,$(filter full:%,$(MODE_SDCS))) RECOVER_PATHS=$(RECOVER_PATHS) \
	  $(call run_pnr,flow/hold_recover.tcl,$(FLOW_DIR)/recover.log); \
	$(call check_pnr_log,$(FLOW_DIR)/recover.log); \
	grep '^hold recovery' $(FLOW_DIR)/recover.log; \
	echo "hold recovery $$(cat $(FLOW_DIR)/recover.log.usage)" >> $(FLOW_DIR)/times.txt

# PIN STAGE HELD TO RELEASE 3.0
# Floorplan, macros, grid and pins are release 3.0's, so the abstract is.
# The pin stage's DEF, without its unplaced cells and its nets, which follow
# the netlist, must equal release 3.0's. The checksum was taken from the pin
# stage that release 3.0's fresh-clone make signoff built (commit 960df22,
# DEF d28dace3...), which release 2.3's netlist still rebuilds at the head.
# Each level's frozen check starts from this DEF.
RECT_PINS_MD5 := 1f0671c150b82cc18556a6605e7157c2
rect_pins_abstract = awk '/^COMPONENTS /{print "COMPONENTS"; cells=1; next} /^END COMPONENTS/{cells=0; print; next} \
	cells { if ($$0 ~ /[+] (FIXED|PLACED|COVER) /) print; next } /^NETS /{nets=1; next} /^END NETS/{nets=0; next} \
	nets {next} {print}' $(1)
rect_pins_check = sum=$$($(call rect_pins_abstract,$(1)) | md5sum | cut -d' ' -f1); \
	if [ "$$sum" != $(RECT_PINS_MD5) ]; then echo "rect pins: $(1) gives $$sum, not release 3.0's $(RECT_PINS_MD5)"; exit 1; fi; \
	echo "rect pins: $(1) equals release 3.0's pin stage but for its unplaced cells and nets"

.PHONY: rect-pins-gate rect-pins-gate-bad
rect-pins-gate: rect-synth
	@$(RECT_MAKE) $(RECT_FLOW)/4_pins.odb
	@$(call rect_pins_check,$(RECT_FLOW)/4_pins.def)

# The gate must refuse the DEF with one ingress pin moved by 0.5 um.
rect-pins-gate-bad: rect-pins-gate
	@mkdir -p $(RECT_DIR)/pins_bad
	sed -E '/^PINS /,/^END PINS/ { /^ *- s_axis_tdata\[100\] /,/FIXED/ s/FIXED \( 72 19068 \)/FIXED ( 72 19568 )/ }' \
	  $(RECT_FLOW)/4_pins.def > $(RECT_DIR)/pins_bad/moved_pin.def
	! cmp -s $(RECT_FLOW)/4_pins.def $(RECT_DIR)/pins_bad/moved_pin.def
	! ( $(call rect_pins_check,$(RECT_DIR)/pins_bad/moved_pin.def) )
	@echo "rect-pins-gate-bad: the gate refused a pin moved by 0.5 um"

# MACRO CLOCKS AND PATHS
.PHONY: rect-macro-paths
rect-macro-paths:
	@$(MAKE) --no-print-directory power-macro-paths MACRO_FLOW=$(RECT_FLOW)

# REPORTS OF EACH BIN
RECT_1000 := $(RECT_DIR)/bin_1000
RECT_1000_MAKE := $(MAKE) --no-print-directory FLOW_STAGES=0 FLOW_DIR=$(RECT_1000) CLOCK_CHECK_ARGS=--judge-macros \
	REPORT_SESSIONS="slow fast" \
	MODE_SDCS="$(RECT_1000_MODE_SDCS)" FLOW_SETTINGS="$(RECT_SETTINGS)"

.PHONY: rect-1000-files rect-report rect-slack
rect-1000-files:
	@test -s $(RECT_FLOW)/final.odb || { echo "rect: no final layout; make rect-layout first"; exit 1; }
	@mkdir -p $(RECT_1000)
	@for file in final.odb final.def final.spef final.v final.gds; do \
	  cmp -s $(RECT_FLOW)/$$file $(RECT_1000)/$$file || cp $(RECT_FLOW)/$$file $(RECT_1000)/$$file; \
	done

rect-report: rect-1000-files
	@$(RECT_MAKE) FLOW_STAGES=0 final-report hold-report slack-report
	@$(RECT_1000_MAKE) final-report hold-report slack-report

rect-slack: rect-1000-files
	@$(RECT_MAKE) FLOW_STAGES=0 slack-report hold-report
	@$(RECT_1000_MAKE) slack-report hold-report

# OUR SCRIPTS ON THE RECTANGULAR DIE, IN EACH BIN
# As for release 2.3: skew and insertion with every macro pin judged, SLVT
# share and utilization over the rectangle (the final report); the spare
# check; the scan shift through every chain; the four-state check after
# reset; and both clear runs of release 2.3's bench on the routed netlist,
# at each bin's clk_hi period.
.PHONY: rect-scripts rect-scripts-1000
rect-scripts: rect-layout
	@$(RECT_MAKE) FLOW_STAGES=0 final-report
	@$(RECT_MAKE) spare-check SPARE_DEF=$(RECT_FLOW)/final.def
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(RECT_FLOW)/final.v SCAN_WORK=$(RECT_DIR)/scan \
	  SCAN_ARGS="--spare-prefix spare_" TB_PERIOD_NS=$(FAST_PERIOD_NS)
	$(MAKE) --no-print-directory rect-xprop-src
	$(PYTHON) $(RECT_XPROP)/tree/tests/xprop/run_xprop.py --work $(RECT_DIR)/xprop_gate --netlist $(RECT_FLOW)/final.v \
	  --beats tests/cases/encaps.beats --kit-models $(CELL_MODELS) --period-ns $(FAST_PERIOD_NS)
	$(MAKE) --no-print-directory eco2-natclear-gate NATCLEAR_NETLIST=$(RECT_FLOW)/final.v NATCLEAR_PERIOD_NS=$(FAST_PERIOD_NS) \
	  NATCLEAR_DESIGN=$(RECT_DESIGN) NATCLEAR_TB=$(RECT_TB) NATCLEAR_DIR=$(RECT_DIR)/bench-gate-natclear
	$(MAKE) --no-print-directory rect-scripts-1000

rect-scripts-1000: rect-1000-files
	@$(RECT_1000_MAKE) final-report
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(RECT_1000)/final.v SCAN_WORK=$(RECT_1000)/scan \
	  SCAN_ARGS="--spare-prefix spare_"
	$(MAKE) --no-print-directory rect-xprop-src
	$(PYTHON) $(RECT_XPROP)/tree/tests/xprop/run_xprop.py --work $(RECT_1000)/xprop_gate --netlist $(RECT_1000)/final.v \
	  --beats tests/cases/encaps.beats --kit-models $(CELL_MODELS)
	$(MAKE) --no-print-directory eco2-natclear-gate NATCLEAR_NETLIST=$(RECT_1000)/final.v NATCLEAR_PERIOD_NS=1 \
	  NATCLEAR_DESIGN=$(RECT_DESIGN_1000) NATCLEAR_TB=$(RECT_TB) NATCLEAR_DIR=$(RECT_1000)/bench-gate-natclear

# FORWARDED CLOCKS AND INTEGRATION TABLES
# The forwarded clocks against the registers' mean in each rate mode and
# corner, for release 3.0 in both bins and for release 2.3 in both bins.
.PHONY: rect-forwarded-clocks rect-integration-tables power-forwarded-clocks
rect-forwarded-clocks: rect-1000-files
	@$(RECT_MAKE) FLOW_STAGES=0 forwarded-clocks INTEGRATION_DIR=$(RECT_DIR)/integration_1200
	@$(RECT_1000_MAKE) forwarded-clocks INTEGRATION_DIR=$(RECT_DIR)/integration_1000

power-forwarded-clocks: power-1000-files
	@$(POWER_MAKE) FLOW_STAGES=0 forwarded-clocks INTEGRATION_DIR=$(POWER_DIR)/integration_1200
	@$(POWER_1000_MAKE) forwarded-clocks INTEGRATION_DIR=$(POWER_DIR)/integration_1000

rect-integration-tables:
	@$(RECT_MAKE) FLOW_STAGES=0 integration-tables INTEGRATION_TABLES=$(RECT_DIR)/integration_tables.rst

# HAND-OFF VIEWS OF RELEASE 3.0
RECT_VIEWS_1200 := VIEWS_SOURCE=$(RECT_FLOW) VIEWS_DIR=$(RECT_DIR)/views/bin_1200 MODE_SDCS="$(RECT_MODE_SDCS)" \
	VIEWS_SDC_SOURCES="$(wildcard constraints/fast/*.sdc)" VIEWS_ASYNC_SHARES=$(RECT_SIGNOFF_SDC)/bin_1200/async_inputs.sdc \
	FLOW_SETTINGS="$(RECT_SETTINGS)"
RECT_VIEWS_1000 := VIEWS_SOURCE=$(RECT_FLOW) VIEWS_DIR=$(RECT_DIR)/views/bin_1000 MODE_SDCS="$(RECT_1000_MODE_SDCS)" \
	VIEWS_ASYNC_SHARES=$(RECT_SIGNOFF_SDC)/bin_1000/async_inputs.sdc \
	FLOW_SETTINGS="$(RECT_SETTINGS)"

.PHONY: rect-views rect-views-check rect-views-check-bad rect-lef-pins rect-picture
rect-views:
	@$(MAKE) --no-print-directory $(RECT_VIEWS_1200) views
	@$(MAKE) --no-print-directory $(RECT_VIEWS_1000) views
	@for file in $(SPARE_VIEWS_COMMON); do \
	  cmp $(RECT_DIR)/views/bin_1200/$$file $(RECT_DIR)/views/bin_1000/$$file || exit 1; \
	done; echo "rect-views: $(SPARE_VIEWS_COMMON) equal in both bins"

rect-views-check:
	@$(MAKE) --no-print-directory $(RECT_VIEWS_1200) views-check
	@$(MAKE) --no-print-directory $(RECT_VIEWS_1000) views-check

rect-views-check-bad:
	@$(MAKE) --no-print-directory $(RECT_VIEWS_1200) views-check-bad
	@$(MAKE) --no-print-directory $(RECT_VIEWS_1000) views-check-bad

# The abstract's ingress pins against release 1.1's, shape by shape
rect-lef-pins:
	$(PYTHON) scripts/lef_pins.py --ports 's_axis_*' $(BUILD)/views/acetate_pim.lef $(RECT_DIR)/views/bin_1200/acetate_pim.lef

# The whole abstract, outline, pins, straps and obstructions, is release
# 3.0's, byte for byte (its fresh-clone make signoff's LEF).
RECT_LEF_MD5 := 8cbae9146b8a4f9b0d4ec0e68076e125

rect_lef_check = sum=$$(md5sum < $(1) | cut -d' ' -f1); \
	if [ "$$sum" != $(RECT_LEF_MD5) ]; then echo "rect abstract: $(1) is $$sum, not release 3.0's $(RECT_LEF_MD5)"; exit 1; fi; \
	echo "rect abstract: $(1) equals release 3.0's"

.PHONY: rect-lef-abstract rect-lef-abstract-bad
rect-lef-abstract:
	@$(call rect_lef_check,$(RECT_DIR)/views/bin_1200/acetate_pim.lef)

# It must refuse the LEF with one ingress pin moved by 0.5 um.
rect-lef-abstract-bad: rect-lef-pins-bad
	! ( $(call rect_lef_check,$(RECT_DIR)/lef_bad/moved_pin.lef) )

# The comparison must fail with one ingress pin moved by 0.5 um.
.PHONY: rect-lef-pins-bad
rect-lef-pins-bad:
	@mkdir -p $(RECT_DIR)/lef_bad
	sed -E '/^  PIN s_axis_tdata\[100\]$$/,/^  END s_axis_tdata\[100\]$$/ s/RECT  0 19\.056 0\.144 19\.08 ;/RECT  0 19.556 0.144 19.58 ;/' \
	  $(RECT_DIR)/views/bin_1200/acetate_pim.lef > $(RECT_DIR)/lef_bad/moved_pin.lef
	! cmp -s $(RECT_DIR)/views/bin_1200/acetate_pim.lef $(RECT_DIR)/lef_bad/moved_pin.lef
	! $(PYTHON) scripts/lef_pins.py --ports 's_axis_*' $(BUILD)/views/acetate_pim.lef $(RECT_DIR)/lef_bad/moved_pin.lef \
	  > $(RECT_DIR)/lef_bad/moved_pin.txt
	grep 'DIFF s_axis_tdata\[100\]' $(RECT_DIR)/lef_bad/moved_pin.txt

# Small picture of the routed die for the README (doc/layout_rect.png)
rect-picture: rect-layout
	$(PYTHON) scripts/layout_picture.py --width 600 $(RECT_FLOW)/final.def $(RECT_DIR)/layout_rect.png

include rect_checks.mk
