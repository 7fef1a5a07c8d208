# WHOLE SIGN-OFF RUNS
# make signoff-NAME runs signoff run signoff/NAME.toml with SIGNOFF_OPTIONS
# (such as --release), which writes build/signoff/NAME. The run is keyed on
# the sums of everything it reads: the configuration and its limits, the
# design file and each file that it lists, the netlist, DEF, GDS and frozen
# start, the mode constraints with the files they source, the macro models,
# the pending lists, runs/signoff.csv, the options and the command's
# version. The key, the verdict line and the lines of each check are kept
# in build/signoff_verdicts. The run is skipped only where the key is
# unchanged, the kept verdict is SIGNOFF PASS and that run's report is
# still in build/signoff/NAME. A FAIL, ERROR or OPEN is run again.
SIGNOFF_CONFIGS := acetate_pim_eco2 acetate_pim_eco2_1000 acetate_pim_power acetate_pim_power_1000 \
	acetate_pim_rect acetate_pim_rect_1000
SIGNOFF_VERDICTS := $(BUILD)/signoff_verdicts
SIGNOFF_OPTIONS ?=
SIGNOFF_KEEP = $(PYTHON) scripts/signoff_all.py --verdicts $(SIGNOFF_VERDICTS) $(addprefix --option=,$(SIGNOFF_OPTIONS))

# A missing input fails the target before the run, as the run would.
define signoff_config
.PHONY: signoff-$(1)
signoff-$(1):
	@status=0; $$(SIGNOFF_KEEP) --check $(1) || status=$$$$?; \
	if [ $$$$status -eq 0 ]; then exit 0; elif [ $$$$status -ne 3 ]; then exit 1; fi; \
	status=0; signoff run signoff/$(1).toml $$(SIGNOFF_OPTIONS) 2>&1 | tee $$(SIGNOFF_VERDICTS)/$(1).log || status=$$$$?; \
	$$(SIGNOFF_KEEP) --record $(1) --status $$$$status || exit 1; \
	exit $$$$status
endef

$(foreach name,$(SIGNOFF_CONFIGS),$(eval $(call signoff_config,$(name))))

# The key and the kept verdicts on fake runs in a scratch project
.PHONY: signoff-resume-test
signoff-resume-test:
	$(PYTHON) tests/signoff/test_resume.py
