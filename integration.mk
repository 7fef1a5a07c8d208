# Figures for the integration notes, read off the final layout as it stands.
# These targets never rebuild the layout: run the flow and the ECO first.
INTEGRATION_DIR ?= $(FLOW_DIR)/integration
INTEGRATION_TABLES ?= doc/integration_tables.rst

# FORWARDED CLOCKS
# Each rate mode at each corner in a session of its own. The flow extracts
# one set of parasitics, which both corners take unless given their own.
FORWARDED_MODES := $(filter full:% reduced:%,$(MODE_SDCS))
FORWARDED_CORNERS := slow fast
FORWARDED_SPEF_slow ?= $(FLOW_DIR)/final.spef
FORWARDED_SPEF_fast ?= $(FLOW_DIR)/final.spef
forwarded_tables = $(foreach entry,$(FORWARDED_MODES),$(foreach corner,$(FORWARDED_CORNERS),\
	$(INTEGRATION_DIR)/forwarded_$(firstword $(subst :, ,$(entry)))_$(corner).table))

.PHONY: forwarded-clocks forwarded-clocks-bad integration-tables integration-tables-bad
forwarded-clocks:
	@for file in $(FLOW_DIR)/final.odb $(FORWARDED_SPEF_slow) $(FORWARDED_SPEF_fast); do \
	  if [ ! -f $$file ]; then echo "forwarded-clocks: $$file is missing"; exit 1; fi; \
	done
	@mkdir -p $(INTEGRATION_DIR)
	@rm -f $(INTEGRATION_DIR)/forwarded_* $(INTEGRATION_DIR)/forwarded.txt
	@for entry in $(FORWARDED_MODES); do \
	  for corner in $(FORWARDED_CORNERS); do \
	    mode=$${entry%%:*}; \
	    spef=$(FORWARDED_SPEF_slow); \
	    if [ $$corner = fast ]; then spef=$(FORWARDED_SPEF_fast); fi; \
	    run=$(INTEGRATION_DIR)/forwarded_$${mode}_$$corner; \
	    FORWARDED_MODE=$$mode FORWARDED_CORNER=$$corner FORWARDED_SDC=$${entry#*:} FORWARDED_SPEF=$$spef \
	    FORWARDED_TABLE=$$run.table \
	      $(call run_pnr,flow/report_forwarded.tcl,$$run.log); \
	    $(call check_pnr_log,$$run.log); \
	    echo "$$mode $$corner $$(cat $$run.log.usage)" >> $(INTEGRATION_DIR)/forwarded_times.txt; \
	  done; \
	done
	@$(PYTHON) scripts/forwarded_summary.py --output $(INTEGRATION_DIR)/forwarded.txt $(forwarded_tables)

# The summary must fail on a table that lacks a figure and on one with a
# figure that is not a number.
forwarded-clocks-bad:
	@test -f $(INTEGRATION_DIR)/forwarded_full_slow.table || { echo "run make forwarded-clocks first"; exit 1; }
	grep -v '^difference *m_axis_aclk *fall' $(INTEGRATION_DIR)/forwarded_full_slow.table \
	  > $(INTEGRATION_DIR)/bad_missing.table
	sed -E 's/^(port +s_axis_aclk +rise +)[-0-9.]+/\1---/' $(INTEGRATION_DIR)/forwarded_full_slow.table \
	  > $(INTEGRATION_DIR)/bad_number.table
	! $(PYTHON) scripts/forwarded_summary.py --output $(INTEGRATION_DIR)/bad.txt $(INTEGRATION_DIR)/bad_missing.table
	! $(PYTHON) scripts/forwarded_summary.py --output $(INTEGRATION_DIR)/bad.txt $(INTEGRATION_DIR)/bad_number.table
	@echo "forwarded-clocks-bad: both bad tables were refused"

# INTEGRATION TABLES
# Outline, pins by edge, supply straps and scan chains of the routed DEF
integration-tables:
	@test -f $(FLOW_DIR)/final.def || { echo "integration-tables: $(FLOW_DIR)/final.def is missing"; exit 1; }
	$(PYTHON) scripts/integration_tables.py $(FLOW_DIR)/final.def --output $(INTEGRATION_TABLES)

# The tables must fail on a DEF in which one ingress pin is moved into the
# die, away from every edge, and on one in which a pin's shape is cut.
integration-tables-bad:
	@test -f $(FLOW_DIR)/final.def || { echo "integration-tables-bad: $(FLOW_DIR)/final.def is missing"; exit 1; }
	@mkdir -p $(INTEGRATION_DIR)
	sed -E '/^PINS /,/^END PINS/ { /^ *- s_axis_tdata\[100\] /,/FIXED/ s/FIXED \( -?[0-9]+ -?[0-9]+ \)/FIXED ( 40000 40000 )/ }' \
	  $(FLOW_DIR)/final.def > $(INTEGRATION_DIR)/pin_off_edge.def
	! $(PYTHON) scripts/integration_tables.py $(INTEGRATION_DIR)/pin_off_edge.def \
	  --output $(INTEGRATION_DIR)/bad_tables.rst 2> $(INTEGRATION_DIR)/pin_off_edge.log
	grep -q 'on no edge.*s_axis_tdata\[100\]' $(INTEGRATION_DIR)/pin_off_edge.log
	sed -E '/^PINS /,/^END PINS/ { /^ *- m_axis_tvalid /,/FIXED/ s/\+ LAYER (M[0-9]) \( (-?[0-9]+) (-?[0-9]+) \)/+ LAYER \1 ( \2 \3/ }' \
	  $(FLOW_DIR)/final.def > $(INTEGRATION_DIR)/cut_shape.def
	! $(PYTHON) scripts/integration_tables.py $(INTEGRATION_DIR)/cut_shape.def \
	  --output $(INTEGRATION_DIR)/bad_tables.rst 2> $(INTEGRATION_DIR)/cut_shape.log
	grep -q 'without a readable shape: m_axis_tvalid' $(INTEGRATION_DIR)/cut_shape.log
	@cat $(INTEGRATION_DIR)/pin_off_edge.log $(INTEGRATION_DIR)/cut_shape.log
	@rm -f $(INTEGRATION_DIR)/pin_off_edge.def $(INTEGRATION_DIR)/cut_shape.def
