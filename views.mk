# HAND-OFF VIEWS
# The views are written from a final routed layout that already stands in
# VIEWS_SOURCE: final.odb, final.def, final.v and final.gds, as the eco1
# target leaves them for release 1.1 (ECO 1's layout, the default) and the
# layout and eco targets for release 1.0 (VIEWS_SOURCE=build/flow). No
# stage of the flow runs from here, so a missing or stale layout is rebuilt
# first by those targets, never by this. The 1.2 GHz grade's views are
# written by make fast-views into a folder of their own.
VIEWS_SOURCE ?= $(BUILD)/eco1/flow
VIEWS_DIR ?= $(BUILD)/views
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/check
VIEWS_LAYOUT := $(addprefix $(VIEWS_SOURCE)/,final.odb final.def final.v final.gds)
VIEWS_MODES := $(foreach entry,$(MODE_SDCS),$(firstword $(subst :, ,$(entry))))
VIEWS_LABELS := SS FF
VIEWS_SPEFS := $(foreach label,$(VIEWS_LABELS),$(VIEWS_DIR)/acetate_pim_$(label).spef)
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/acetate_pim_$(mode).sdc)
VIEWS_LIBS := $(foreach mode,$(VIEWS_MODES),$(foreach label,$(VIEWS_LABELS),$(VIEWS_DIR)/acetate_pim_$(mode)_$(label).lib))
VIEWS_FILES := $(VIEWS_DIR)/acetate_pim.gds $(VIEWS_DIR)/acetate_pim.sram.txt $(VIEWS_DIR)/acetate_pim.lef \
	$(VIEWS_DIR)/acetate_pim.v $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_LIBS)
VIEWS_COMMON := flow/common.tcl flow/settings/common.tcl tools/flow.mk

# Slack in ps that a timing model may read above and below the flat block,
# and the pin offset in um between LEF and GDS
VIEWS_OPTIMISTIC ?= 2
VIEWS_PESSIMISTIC ?= 10
VIEWS_PIN_TOLERANCE ?= 0.005

views_corner = $(if $(filter SS,$(1)),slow,fast)
views_mode_sdc = $(patsubst $(1):%,%,$(filter $(1):%,$(MODE_SDCS)))

# Constraint files that the mode files source from a folder of their own,
# beside constraints/ and the mode file's folder
VIEWS_SDC_SOURCES ?=

# The top's shares of the asynchronous bounds (the rectangle's sign-off
# constraints). Where a file of them is named, each mode's SDC must carry
# them.
VIEWS_ASYNC_SHARES ?=

# views_pnr SCRIPT LOG: the layout tool on the source layout, its log
# checked and its time kept
views_pnr = FLOW_DIR=$(VIEWS_SOURCE) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) \
	$(call run_pnr,$(1),$(2)); \
	$(call check_pnr_log,$(2)); \
	echo "$(notdir $(2:.log=)) $$(cat $(2).usage)" >> $(VIEWS_DIR)/times.txt

# views_python LOG ARGUMENTS: a script whose log is shown, and kept
views_python = start=$$(date +%s); \
	$(PYTHON) $(2) > $(1) 2>&1 || { cat $(1); echo "failed, see $(1)"; exit 1; }; \
	cat $(1); \
	echo "$(notdir $(1:.log=)) $$(( $$(date +%s) - start )) s" >> $(VIEWS_DIR)/times.txt

# views_outputs FILES LOG
views_outputs = for file in $(1); do \
	  if [ ! -s $$file ]; then echo "$$file was not written, see $(2)"; exit 1; fi; \
	done

# SOURCE LAYOUT
# A stamp of the layout's content, rewritten only when it changes
$(VIEWS_DIR)/layout.stamp: FORCE
	@mkdir -p $(@D)
	@for file in $(VIEWS_LAYOUT); do \
	  if [ ! -s $$file ]; then echo "views: no $$file; build the final layout first (make layout eco)"; exit 1; fi; \
	done
	@sha256sum $(VIEWS_LAYOUT) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# GDS
$(VIEWS_DIR)/acetate_pim.gds $(VIEWS_DIR)/acetate_pim.sram.txt &: $(VIEWS_DIR)/layout.stamp \
    scripts/views_gds.py scripts/layout_db.py
	@echo "== views: gds"
	@$(call views_python,$(VIEWS_DIR)/gds.log,scripts/views_gds.py $(VIEWS_SOURCE)/final.gds \
	  $(VIEWS_DIR)/acetate_pim.gds $(VIEWS_DIR)/acetate_pim.sram.txt)
	@$(call views_outputs,$(VIEWS_DIR)/acetate_pim.gds $(VIEWS_DIR)/acetate_pim.sram.txt,$(VIEWS_DIR)/gds.log)

# ABSTRACT
$(VIEWS_DIR)/acetate_pim.lef: $(VIEWS_DIR)/layout.stamp flow/views_abstract.tcl scripts/views_lef.py $(VIEWS_COMMON)
	@echo "== views: abstract"
	@rm -f $@ $(VIEWS_DIR)/acetate_pim.raw.lef $(VIEWS_DIR)/acetate_pim.outline
	@$(call views_pnr,flow/views_abstract.tcl,$(VIEWS_DIR)/abstract.log)
	@$(call views_outputs,$(VIEWS_DIR)/acetate_pim.raw.lef $(VIEWS_DIR)/acetate_pim.outline,$(VIEWS_DIR)/abstract.log)
	@$(call views_python,$(VIEWS_DIR)/lef.log,scripts/views_lef.py $(VIEWS_DIR)/acetate_pim.raw.lef \
	  $(VIEWS_DIR)/acetate_pim.outline $@)
	@$(call views_outputs,$@,$(VIEWS_DIR)/lef.log)

# NETLIST
# The flow's final netlist, scan chains included, fill and taps left out
$(VIEWS_DIR)/acetate_pim.v: $(VIEWS_DIR)/layout.stamp
	@echo "== views: netlist"
	@cp $(VIEWS_SOURCE)/final.v $@.new
	@{ echo "from $(VIEWS_SOURCE)/final.v"; \
	  echo "ports $$(grep -cE '^ *(input|output|inout) ' $@.new)"; \
	  grep -E '^ *(input|output) \[15:0\] scan_(in|out);' $@.new; } > $(VIEWS_DIR)/netlist.log
	@cat $(VIEWS_DIR)/netlist.log
	@if [ $$(grep -c scan_ $(VIEWS_DIR)/netlist.log) -ne 2 ]; then \
	  echo "$@: no scan ports, see $(VIEWS_DIR)/netlist.log"; rm -f $@.new; exit 1; fi
	@mv $@.new $@

# PARASITICS
$(VIEWS_SPEFS) &: $(VIEWS_DIR)/layout.stamp flow/views_spef.tcl $(VIEWS_COMMON)
	@echo "== views: parasitics"
	@rm -f $(VIEWS_SPEFS)
	@$(call views_pnr,flow/views_spef.tcl,$(VIEWS_DIR)/spef.log)
	@$(call views_outputs,$(VIEWS_SPEFS),$(VIEWS_DIR)/spef.log)

# CONSTRAINTS AND TIMING MODELS
# views_mode MODE SDC
define views_mode
$(VIEWS_DIR)/$(1).arrival: $(VIEWS_SPEFS) $(2) $(sort $(wildcard constraints/*.sdc $(dir $(2))*.sdc) $(VIEWS_SDC_SOURCES)) \
    flow/views_arrival.tcl $(VIEWS_COMMON)
	@echo "== views: $(1) clock arrival"
	@rm -f $$@
	@VIEWS_MODE=$(1) VIEWS_MODE_SDC=$(2) $$(call views_pnr,flow/views_arrival.tcl,$(VIEWS_DIR)/arrival_$(1).log)
	@$$(call views_outputs,$$@,$(VIEWS_DIR)/arrival_$(1).log)

$(VIEWS_DIR)/acetate_pim_$(1).sdc: $(VIEWS_DIR)/$(1).arrival $(2) $(sort $(wildcard constraints/*.sdc $(dir $(2))*.sdc) $(VIEWS_SDC_SOURCES)) \
    scripts/views_sdc.py
	@echo "== views: $(1) constraints"
	@$$(call views_python,$(VIEWS_DIR)/sdc_$(1).log,scripts/views_sdc.py $(2) $(VIEWS_DIR)/$(1).arrival $$@)
	@$$(call views_outputs,$$@,$(VIEWS_DIR)/sdc_$(1).log)
endef

# views_model MODE LABEL
define views_model
$(VIEWS_DIR)/acetate_pim_$(1)_$(2).lib: $(VIEWS_DIR)/acetate_pim_$(1).sdc $(VIEWS_DIR)/acetate_pim_$(2).spef \
    flow/views_model.tcl scripts/views_lib.py $(VIEWS_COMMON)
	@echo "== views: $(1) $(2) timing model"
	@rm -f $$@ $$(@:.lib=.raw.lib)
	@VIEWS_MODE=$(1) VIEWS_CORNER=$(call views_corner,$(2)) \
	  $$(call views_pnr,flow/views_model.tcl,$(VIEWS_DIR)/model_$(1)_$(2).log)
	@$$(call views_outputs,$$(@:.lib=.raw.lib),$(VIEWS_DIR)/model_$(1)_$(2).log)
	@grep -E '^$(1) $(2):' $(VIEWS_DIR)/model_$(1)_$(2).log
	@$$(call views_python,$(VIEWS_DIR)/lib_$(1)_$(2).log,scripts/views_lib.py $$(@:.lib=.raw.lib) \
	  $(VIEWS_DIR)/acetate_pim_$(1).sdc $$@)
	@$$(call views_outputs,$$@,$(VIEWS_DIR)/lib_$(1)_$(2).log)
endef

$(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode,$(mode),$(call views_mode_sdc,$(mode)))))
$(foreach mode,$(VIEWS_MODES),$(foreach label,$(VIEWS_LABELS),$(eval $(call views_model,$(mode),$(label)))))

.PHONY: views views-check views-check-bad
views: $(VIEWS_FILES)
	@echo "views in $(VIEWS_DIR)"

# READ-BACK
# Each timer session is a fresh one: the flat block from the hand-off
# netlist and parasitics, and each timing model alone in a wrapper of the
# block's ports. The script then compares the tables, and the LEF with the
# GDS, the netlist and the models.
VIEWS_TABLES := $(foreach mode,$(VIEWS_MODES),$(foreach label,$(VIEWS_LABELS),\
	$(VIEWS_CHECK_DIR)/flat_$(mode)_$(label).ports $(VIEWS_CHECK_DIR)/model_$(mode)_$(label).ports))

$(VIEWS_CHECK_DIR)/acetate_pim_context.v: $(VIEWS_DIR)/acetate_pim.v scripts/views_check.py
	@mkdir -p $(@D)
	@$(call views_python,$(VIEWS_CHECK_DIR)/context.log,scripts/views_check.py context $(VIEWS_DIR)/acetate_pim.v $@)

$(VIEWS_CHECK_DIR)/boundary_%.sdc: $(VIEWS_DIR)/acetate_pim_%.sdc scripts/views_sdc.py
	@mkdir -p $(@D)
	@$(call views_python,$(VIEWS_CHECK_DIR)/boundary_$*.log,scripts/views_sdc.py --boundary $< $@)

# views_tables MODE LABEL
define views_tables
$(VIEWS_CHECK_DIR)/flat_$(1)_$(2).ports: $(VIEWS_DIR)/acetate_pim.v $(VIEWS_DIR)/acetate_pim_$(2).spef \
    $(VIEWS_DIR)/acetate_pim_$(1).sdc flow/views_check_flat.tcl flow/views_ports.tcl $(VIEWS_COMMON)
	@mkdir -p $$(@D)
	@echo "== views-check: $(1) $(2) flat block"
	@rm -f $$@
	@VIEWS_MODE=$(1) VIEWS_CORNER=$(call views_corner,$(2)) \
	  $$(call views_pnr,flow/views_check_flat.tcl,$(VIEWS_CHECK_DIR)/flat_$(1)_$(2).log)
	@$$(call views_outputs,$$@ $$(@:.ports=.forwarded) $$(@:.ports=.crpr),$(VIEWS_CHECK_DIR)/flat_$(1)_$(2).log)

$(VIEWS_CHECK_DIR)/model_$(1)_$(2).ports: $(VIEWS_DIR)/acetate_pim_$(1)_$(2).lib $(VIEWS_CHECK_DIR)/boundary_$(1).sdc \
    $(VIEWS_CHECK_DIR)/acetate_pim_context.v flow/views_check_model.tcl flow/views_ports.tcl $(VIEWS_COMMON)
	@echo "== views-check: $(1) $(2) timing model"
	@rm -f $$@
	@VIEWS_MODE=$(1) VIEWS_LABEL=$(2) VIEWS_MODEL=$(VIEWS_DIR)/acetate_pim_$(1)_$(2).lib \
	  $$(call views_pnr,flow/views_check_model.tcl,$(VIEWS_CHECK_DIR)/model_$(1)_$(2).log)
	@$$(call views_outputs,$$@ $$(@:.ports=.forwarded),$(VIEWS_CHECK_DIR)/model_$(1)_$(2).log)
endef

$(foreach mode,$(VIEWS_MODES),$(foreach label,$(VIEWS_LABELS),$(eval $(call views_tables,$(mode),$(label)))))

# views_check LEF TABLES [SDCS]
views_check = scripts/views_check.py compare --lef $(1) --gds $(VIEWS_DIR)/acetate_pim.gds \
	--netlist $(VIEWS_DIR)/acetate_pim.v --libs $(VIEWS_LIBS) --tables $(2) \
	--modes $(VIEWS_MODES) --labels $(VIEWS_LABELS) \
	--optimistic $(VIEWS_OPTIMISTIC) --pessimistic $(VIEWS_PESSIMISTIC) --pin-tolerance $(VIEWS_PIN_TOLERANCE) \
	$(if $(VIEWS_ASYNC_SHARES),--shares $(VIEWS_ASYNC_SHARES) --sdcs $(or $(3),$(VIEWS_SDCS)))

$(VIEWS_DIR)/check.report: $(VIEWS_FILES) $(VIEWS_TABLES) $(VIEWS_ASYNC_SHARES) scripts/views_check.py
	@rm -f $@
	@$(PYTHON) $(call views_check,$(VIEWS_DIR)/acetate_pim.lef,$(VIEWS_CHECK_DIR)) --report $@.new \
	  || { echo "views-check failed, see $@.new"; exit 1; }
	@mv $@.new $@

views-check: $(VIEWS_DIR)/check.report
	@tail -n 1 $<

# The check must fail on a LEF with one pin moved by 0.02 um along its
# edge, and on a full-rate slow model whose setup arc at one ingress port
# was made 5 ps shorter, which reads 5 ps of slack that the block lacks.
VIEWS_BAD_DIR := $(VIEWS_DIR)/bad
views-check-bad: $(VIEWS_DIR)/check.report
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)
	cp $(VIEWS_CHECK_DIR)/*.ports $(VIEWS_CHECK_DIR)/*.forwarded $(VIEWS_CHECK_DIR)/*.crpr \
	  $(VIEWS_CHECK_DIR)/boundary_*.sdc \
	  $(VIEWS_CHECK_DIR)/acetate_pim_context.v $(VIEWS_BAD_DIR)
	$(PYTHON) scripts/views_bad.py lef $(VIEWS_DIR)/acetate_pim.lef 's_axis_tdata[7]' 0.02 $(VIEWS_BAD_DIR)/acetate_pim.lef
	! $(PYTHON) $(call views_check,$(VIEWS_BAD_DIR)/acetate_pim.lef,$(VIEWS_CHECK_DIR)) \
	  --report $(VIEWS_BAD_DIR)/lef.report > $(VIEWS_BAD_DIR)/lef.out 2>&1
	grep -E '^FAIL pins' $(VIEWS_BAD_DIR)/lef.report
	$(PYTHON) scripts/views_bad.py lib $(VIEWS_DIR)/acetate_pim_full_SS.lib 's_axis_tdata[7]' setup_rising -5 \
	  $(VIEWS_BAD_DIR)/acetate_pim_full_SS.lib
	VIEWS_MODE=full VIEWS_LABEL=SS VIEWS_MODEL=$(VIEWS_BAD_DIR)/acetate_pim_full_SS.lib VIEWS_CHECK_DIR=$(VIEWS_BAD_DIR) \
	  $(call run_pnr,flow/views_check_model.tcl,$(VIEWS_BAD_DIR)/model_full_SS.log)
	! $(PYTHON) $(call views_check,$(VIEWS_DIR)/acetate_pim.lef,$(VIEWS_BAD_DIR)) \
	  --report $(VIEWS_BAD_DIR)/lib.report > $(VIEWS_BAD_DIR)/lib.out 2>&1
	grep -E '^FAIL timing full SS' $(VIEWS_BAD_DIR)/lib.report
