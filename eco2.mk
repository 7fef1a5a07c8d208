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
	@rm -rf $(ECO2_DIR)/src.new && mkdir -p $(ECO2_DIR)/src.new $(ECO2_SRC)
	@cp --parents $(SYNTH_RTL) tb/acetate_pim_tb.sv $(ECO2_DIR)/src.new/
	@for patch in $(ECO2_PATCHES); do \
	  test -f $$patch || { echo "eco2: $$patch is missing"; exit 1; }; \
	  patch --quiet --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO2_DIR)/src.new < $$patch \
	    || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO2_DIR)/src.new && for file in $$(find . -type f); do \
	  cmp -s $$file ../src/$$file || install -D -m 644 $$file ../src/$$file; \
	done
	@rm -rf $(ECO2_DIR)/src.new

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

$(ECO2_FLOW)/13_eco2_connect.stamp: FORCE
	@$(call stamp,$(ECO2_START) $(ECO2_MAP) flow/eco2.tcl $(ECO2_STAGE_INPUTS))

$(ECO2_FLOW)/13_eco2_connect.odb: $(ECO2_FLOW)/13_eco2_connect.stamp
	@echo "== 13_eco2_connect"
	@FLOW_DIR=$(ECO2_FLOW) ECO2_START=$(ECO2_START) ECO2_MAP=$(ECO2_MAP) \
	  $(call run_pnr,flow/eco2.tcl,$(ECO2_FLOW)/13_eco2_connect.log)
	@grep '^eco2:' $(ECO2_FLOW)/13_eco2_connect.log | tail -n 1

$(ECO2_FLOW)/14_eco2_route.stamp: $(ECO2_FLOW)/13_eco2_connect.odb FORCE
	@$(call stamp,$(ECO2_FLOW)/13_eco2_connect.def $(ECO2_FLOW)/13_eco2_connect.nets flow/eco2_route.tcl \
	  flow/settings/route.tcl $(ECO2_STAGE_INPUTS))

$(ECO2_FLOW)/14_eco2_route.def: $(ECO2_FLOW)/14_eco2_route.stamp
	@echo "== 14_eco2_route"
	@FLOW_DIR=$(ECO2_FLOW) $(call run_pnr,flow/eco2_route.tcl,$(ECO2_FLOW)/14_eco2_route.log)
	@grep -E '^eco2:|^routing markers' $(ECO2_FLOW)/14_eco2_route.log

$(ECO2_FLOW)/15_eco2_splice.def: $(ECO2_FLOW)/14_eco2_route.def scripts/def_splice.py
	@echo "== 15_eco2_splice"
	@$(PYTHON) scripts/def_splice.py $(ECO2_FLOW)/13_eco2_connect.def $< $(ECO2_FLOW)/13_eco2_connect.nets \
	  --out $@.new > $(ECO2_FLOW)/15_eco2_splice.txt || { cat $(ECO2_FLOW)/15_eco2_splice.txt; exit 1; }
	@tail -n 1 $(ECO2_FLOW)/15_eco2_splice.txt
	@mv $@.new $@

$(ECO2_FLOW)/final.odb: $(ECO2_FLOW)/15_eco2_splice.def flow/eco2_final.tcl
	@echo "== final"
	@$(ECO2_VARS) $(call run_pnr,flow/eco2_final.tcl,$(ECO2_FLOW)/final.log)
	@$(call check_pnr_log,$(ECO2_FLOW)/final.log)
	@grep -E '^(slow|fast):' $(ECO2_FLOW)/final.log
	$(PYTHON) scripts/merge_gds.py $(ECO2_FLOW)/final.def $(ECO2_FLOW)/final.gds

eco2-layout: $(ECO2_FLOW)/final.odb

include eco2_bench.mk
