# EVERY RUN OF RELEASE 2.2'S BENCH ON 2.3'S RTL
# In four states, at the grade's periods and at 1.0 ns. Every log is
# searched for the design's assertion messages as for ECO 2; the gating
# patch adds none, so ECO 2's list serves.
.PHONY: power-bench power-bench-1000

power-bench: power-src $(ECO2_ASSERTIONS)
	@mkdir -p $(POWER_DIR)/bench
	$(call eco2_bench,$(POWER_DESIGN),$(FAST_PERIOD_NS),$(POWER_DIR)/bench)

power-bench-1000: power-src $(ECO2_ASSERTIONS)
	@mkdir -p $(POWER_DIR)/bench_1000
	$(call eco2_bench,$(POWER_DESIGN_1000),1,$(POWER_DIR)/bench_1000)

# UNIT BENCHES OF THE MACRO WRAPPERS
-include power_unit.mk
