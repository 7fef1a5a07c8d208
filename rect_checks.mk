# FLOORPLAN CHECKS OF THE RECTANGULAR DIE
# The floorplan, scan and spare check on the spare stage's DEF, read with
# the rectangle's settings folders: outline and core size, utilization over
# the rectangle, macros, the ingress pins against release 1.1's to the
# database unit, the match output on the east edge, the south edge in
# release 1.1's order, the routing layers and the chains.
RECT_CHECK_DEF := $(RECT_FLOW)/7_spares.def
RECT_CHECK_DIR := $(RECT_DIR)/checks
RECT_FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --spare-prefix spare_ --settings-folders "$(RECT_SETTINGS)"

.PHONY: rect-check-floorplan rect-check-floorplan-bad
rect-check-floorplan: rect-ci-place
	$(RECT_FLOORPLAN_CHECK) $(RECT_CHECK_DEF)
	@$(RECT_MAKE) spare-check SPARE_DEF=$(RECT_CHECK_DEF)

# One ingress pin moved north along the west edge by RECT_BAD_SHIFT
# database units (0.5 um at the DEF's 1,000 units per um): the check must
# fail and name the pin.
RECT_BAD_PIN := s_axis_tdata[100]
RECT_BAD_SHIFT := 500
rect_move_pin = $$pins = 1 if /^PINS /; $$pins = 0 if /^END PINS/; \
	$$ours = 1 if $$pins && /^\s*- \Q$$ENV{PIN}\E /; \
	if ($$ours && s/FIXED \( (-?\d+) (-?\d+) \)/"FIXED ( $$1 " . ($$2 + $$ENV{SHIFT}) . " )"/e) { $$ours = 0; $$moved++ } \
	END { $$? = $$moved == 1 ? 0 : 1 }

rect-check-floorplan-bad: rect-ci-place
	@mkdir -p $(RECT_CHECK_DIR)
	PIN='$(RECT_BAD_PIN)' SHIFT=$(RECT_BAD_SHIFT) perl -pe '$(rect_move_pin)' $(RECT_CHECK_DEF) > $(RECT_CHECK_DIR)/pin_moved.def
	! $(RECT_FLOORPLAN_CHECK) $(RECT_CHECK_DIR)/pin_moved.def > $(RECT_CHECK_DIR)/pin_moved.txt
	grep -E '^FAIL' $(RECT_CHECK_DIR)/pin_moved.txt
	grep -E '^FAIL s_axis_\* pins exactly' $(RECT_CHECK_DIR)/pin_moved.txt | grep -qF '$(RECT_BAD_PIN)'
