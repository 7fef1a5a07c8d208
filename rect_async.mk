# SIGN-OFF CONSTRAINTS OF THE RECTANGLE
# Each mode's file in the 1.2 GHz bin and in the 1.0 GHz bin: the bin's
# mode file, then the top's shares of the asynchronous bounds
RECT_SIGNOFF_SDC := constraints/rect/signoff
RECT_MODES := full reduced shift
RECT_MODE_SDCS := $(foreach mode,$(RECT_MODES),$(mode):$(RECT_SIGNOFF_SDC)/bin_1200/$(mode).sdc)
RECT_1000_MODE_SDCS := $(foreach mode,$(RECT_MODES),$(mode):$(RECT_SIGNOFF_SDC)/bin_1000/$(mode).sdc)

# Layout and work folder of the targets below
RECT_ASYNC_LAYOUT ?= $(RECT_FLOW)
RECT_ASYNC_WORK ?= $(RECT_DIR)/async

# PATHS FROM THE ASYNCHRONOUS INPUTS
# Every mode of both bins at SS on the final layout, one line per port and
# synchronizer: bin, mode, corner, port, synchronizer, then in ps the bound,
# the input delay, the block's path from the pin, the setup time and the slack
.PHONY: rect-async-paths
rect-async-paths:
	@mkdir -p $(RECT_ASYNC_WORK)
	@rm -f $(RECT_ASYNC_WORK)/paths.txt
	@for entry in $(addprefix 1200:,$(RECT_MODE_SDCS)) $(addprefix 1000:,$(RECT_1000_MODE_SDCS)); do \
	  bin=$${entry%%:*}; entry=$${entry#*:}; mode=$${entry%%:*}; name=paths_$${bin}_$$mode; \
	  FLOW_DIR=$(RECT_ASYNC_LAYOUT) FLOW_SETTINGS="$(RECT_SETTINGS)" ASYNC_MODE=$$mode ASYNC_CORNER=slow \
	    ASYNC_SDC=$${entry#*:} ASYNC_OUTPUT=$(RECT_ASYNC_WORK)/$$name.txt \
	    $(call run_pnr,flow/report_async.tcl,$(RECT_ASYNC_WORK)/$$name.log); \
	  $(call check_pnr_log,$(RECT_ASYNC_WORK)/$$name.log); \
	  sed "s/^/$$bin /" $(RECT_ASYNC_WORK)/$$name.txt >> $(RECT_ASYNC_WORK)/paths.txt; \
	done
	@test $$(wc -l < $(RECT_ASYNC_WORK)/paths.txt) -eq $$(( 2 * 6 * $(words $(RECT_MODES)) )) \
	  || { echo "rect-async-paths: a bin, mode or path is missing"; exit 1; }
	@cat $(RECT_ASYNC_WORK)/paths.txt

# SHARES IN THE VIEWS
# views-check must fail on views whose full-rate SDC lost the shares.
# Run where VIEWS_DIR and MODE_SDCS name the views, as rect-views-async-bad does.
VIEWS_ASYNC_BAD_DIR = $(VIEWS_DIR)/async_bad

.PHONY: views-async-bad rect-views-async-bad
views-async-bad: $(VIEWS_DIR)/check.report
	test -n "$(VIEWS_ASYNC_SHARES)"
	rm -rf $(VIEWS_ASYNC_BAD_DIR)
	mkdir -p $(VIEWS_ASYNC_BAD_DIR)
	cp $(VIEWS_SDCS) $(VIEWS_ASYNC_BAD_DIR)
	sed -i '/^set_input_delay .*get_ports {\?\(clk_sel\|rst_n\|hresetn\)\b/d' $(VIEWS_ASYNC_BAD_DIR)/acetate_pim_full.sdc
	! cmp -s $(VIEWS_DIR)/acetate_pim_full.sdc $(VIEWS_ASYNC_BAD_DIR)/acetate_pim_full.sdc
	! $(PYTHON) $(call views_check,$(VIEWS_DIR)/acetate_pim.lef,$(VIEWS_CHECK_DIR),$(addprefix $(VIEWS_ASYNC_BAD_DIR)/,$(notdir $(VIEWS_SDCS)))) \
	  --report $(VIEWS_ASYNC_BAD_DIR)/check.report > $(VIEWS_ASYNC_BAD_DIR)/check.out 2>&1
	grep -E '^FAIL shares full:' $(VIEWS_ASYNC_BAD_DIR)/check.report
	tail -n 1 $(VIEWS_ASYNC_BAD_DIR)/check.report

rect-views-async-bad:
	@$(MAKE) --no-print-directory $(RECT_VIEWS_1200) views-async-bad
	@$(MAKE) --no-print-directory $(RECT_VIEWS_1000) views-async-bad

# SHARE OVER THE BOUND
# Sign-off's timing must fail on a scratch copy of the constraints in which
# clk_sel and rst_n take 900 ps, more than their 833.3 ps bound in the
# 1.2 GHz bin. The copy holds the whole constraints folder, because each
# mode file finds the grade's files from its own place.
RECT_ASYNC_BAD = $(RECT_ASYNC_WORK)/bad
RECT_ASYNC_BAD_SHARES = $(RECT_ASYNC_BAD)/$(RECT_SIGNOFF_SDC)/bin_1200/async_inputs.sdc
RECT_ASYNC_BAD_CONFIG = $(RECT_ASYNC_BAD)/acetate_pim_rect_async_bad.toml

.PHONY: rect-async-bad
rect-async-bad:
	rm -rf $(RECT_ASYNC_BAD)
	mkdir -p $(RECT_ASYNC_BAD)
	cp -r constraints $(RECT_ASYNC_BAD)/constraints
	sed -i -E 's/-max [0-9.]+ (\[get_ports \{clk_sel rst_n\}\])/-max 900 \1/' $(RECT_ASYNC_BAD_SHARES)
	! cmp -s $(RECT_SIGNOFF_SDC)/bin_1200/async_inputs.sdc $(RECT_ASYNC_BAD_SHARES)
	sed -e 's#"$(RECT_SIGNOFF_SDC)/#"$(RECT_ASYNC_BAD)/$(RECT_SIGNOFF_SDC)/#' \
	  -e 's#"$(RECT_FLOW)/final\.#"$(RECT_ASYNC_LAYOUT)/final.#' signoff/acetate_pim_rect.toml > $(RECT_ASYNC_BAD_CONFIG)
	test $$(grep -c '^sdc = \["$(RECT_ASYNC_BAD)/' $(RECT_ASYNC_BAD_CONFIG)) -eq $(words $(RECT_MODES))
	test $$(grep -cE '^(def|gds) = "$(RECT_ASYNC_LAYOUT)/final\.' $(RECT_ASYNC_BAD_CONFIG)) -eq 2
	@available=$$(free -g | awk '/^Mem:/ {print $$7}'); test $$available -ge 25 \
	  || { echo "rect-async-bad: $$available GB available, sign-off needs 25"; exit 1; }
	! signoff run $(RECT_ASYNC_BAD_CONFIG) --only timing --out $(RECT_ASYNC_BAD)/signoff > $(RECT_ASYNC_BAD)/signoff.log 2>&1
	tail -n 1 $(RECT_ASYNC_BAD)/signoff.log | grep -E '^SIGNOFF FAIL '
	grep -E '^FAIL +slack ' $(RECT_ASYNC_BAD)/signoff.log
	grep -E '^ +fail setup/(full|reduced|shift)/[A-Z]+: .*\b(clk_sel|rst_n) to ' $(RECT_ASYNC_BAD)/signoff.log
