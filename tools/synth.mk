# SYNTHESIS
SYNTH_DIR ?= build/synth
MAX_INNER_OFFSET ?= 144
SYNTH_SDC ?= constraints/full.sdc
SYNTH_CLOCK_GATING ?= 0
# Vt flavour of the registers: R, or L for the 1.2 GHz grade
SYNTH_FLOP_VT ?= R
SYNTH_OFFSETS ?= 96 128 144
PYTHON ?= python3

SYNTH_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := tools/synth.tcl design.json $(SYNTH_RTL) $(sort $(wildcard constraints/*.sdc $(dir $(SYNTH_SDC))*.sdc))

# The offset is part of the netlist, so a change of it alone rebuilds.
$(SYNTH_DIR)/offset.txt: FORCE
	@mkdir -p $(@D)
	@echo $(MAX_INNER_OFFSET) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The RTL is copied first, so that the equivalence proof reads exactly the
# text that was synthesized. DESIGN_HOME lets a constraints file read the
# others of the project, as the 1.2 GHz grade's read the first grade's. A constraint that synthesis could not apply only
# warns there, so the build fails on it here.
# synthesize OUT, OFFSET
define synthesize
	rm -rf $(1)/rtl $(1)/stages
	mkdir -p $(1)/rtl
	cp $(SYNTH_RTL) $(1)/rtl/
	printf '%s\n' $(addprefix $(1)/rtl/,$(notdir $(SYNTH_RTL))) > $(1)/files.txt
	DESIGN_HOME=$(CURDIR) gatesyn tools/synth.tcl out=$(1) offset=$(2) sdc=$(SYNTH_SDC) gating=$(SYNTH_CLOCK_GATING) \
	  flops=$(SYNTH_FLOP_VT) \
	  files=$(1)/files.txt > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	! grep -E '\[SDC-[0-9]+\]' $(1)/synth.log
	grep -E 'FLOW-04[02]|PROOF-001' $(1)/synth.log || true
	cat $(1)/summary.txt
endef

# A new checkout gives every file a new date, so synthesis runs again only
# when the content of its inputs or its settings change.
$(SYNTH_DIR)/inputs.stamp: FORCE
	@mkdir -p $(@D)
	@{ echo "$(MAX_INNER_OFFSET) $(SYNTH_SDC) $(SYNTH_CLOCK_GATING) $(SYNTH_FLOP_VT)"; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/acetate_pim.v: $(SYNTH_DIR)/inputs.stamp $(SYNTH_DIR)/offset.txt
	$(call synthesize,$(SYNTH_DIR),$(MAX_INNER_OFFSET))

.PHONY: synth synth-sweep equiv-synth equiv FORCE
FORCE:
synth: $(SYNTH_DIR)/acetate_pim.v

# One synthesis for each offset, side by side, for the choice of the size.
synth-sweep: $(SYNTH_INPUTS)
	@for offset in $(SYNTH_OFFSETS); do \
	  $(MAKE) --no-print-directory SYNTH_DIR=$(SYNTH_DIR)/offset_$$offset MAX_INNER_OFFSET=$$offset \
	    $(SYNTH_DIR)/offset_$$offset/acetate_pim.v || exit 1; \
	done
	@for offset in $(SYNTH_OFFSETS); do \
	  printf '%s ' $$offset; awk '{printf "%s=%s ", $$1, $$2} END {print ""}' $(SYNTH_DIR)/offset_$$offset/summary.txt; \
	done

# EQUIVALENCE
# EQUIV_NETLIST is the last netlist of the layout flow, with the scan chains
# stitched. Both proofs take the RTL and stages of the synthesis it came from.
EQUIV_NETLIST ?= build/flow/8_place.v
EQUIV_WALL ?= 3600

equiv-synth: $(SYNTH_DIR)/acetate_pim.v
	$(PYTHON) tools/equiv.py --netlist $< --sources $(SYNTH_DIR)/files.txt --stages $(SYNTH_DIR)/stages \
	  --offset $$(cat $(SYNTH_DIR)/offset.txt) --work $(SYNTH_DIR)/equiv --wall $(EQUIV_WALL)

equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/acetate_pim.v
	$(PYTHON) tools/equiv.py --netlist $(EQUIV_NETLIST) --sources $(SYNTH_DIR)/files.txt --stages $(SYNTH_DIR)/stages \
	  --offset $$(cat $(SYNTH_DIR)/offset.txt) --work $(SYNTH_DIR)/equiv_flow --wall $(EQUIV_WALL)
