# The wrapper testbench runs in four states on each macro's wrapper, the
# patched ones and release 2.2's. Release 2.2's wrappers have no test_en
# port, so their build starts with a file that leaves it out, and the
# testbench must fail there on the macro clock check.
.PHONY: power-unit power-unit-unpatched

POWER_UNIT := $(POWER_DIR)/unit
POWER_UNIT_CYCLES ?= 3000
POWER_UNIT_MACROS := 256x128 256x64
POWER_UNIT_TB := tests/unit/sram/pim_sram_tb.sv

power_unit_command = $(subst {top},$(1),$(subst {files},$(2),$(subst {plusargs},$(3),$(SIM_RTL_COMMAND))))

# power_unit_run RTL, FOLDER, FIRST FILES: one run on each wrapper, each in
# a folder of its own with its log and exit status
define power_unit_run
	@for macro in $(POWER_UNIT_MACROS); do \
	  folder=$(2)/$$macro; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  printf '%s\n' $(3) $(POWER_UNIT_TB) models/ICGx4_ASAP7_75t_R.sv models/fakeram_$$macro.v \
	    $(1)/pim_clock_gate.sv $(1)/pim_sram_$$macro.sv > $$folder/files.f; \
	  $(call power_unit_command,pim_sram_$${macro}_tb,$$folder/files.f,+cycles=$(POWER_UNIT_CYCLES)) \
	    > $$folder/run.log 2>&1 && echo 0 > $$folder/exit_status || echo $$? > $$folder/exit_status; \
	  grep -E '^(FIGURE|ERRORS) ' $$folder/run.log || true; \
	done
endef

power-unit: power-src
	$(call power_unit_run,$(POWER_SRC)/rtl,$(POWER_UNIT)/patched)
	@failed=0; for macro in $(POWER_UNIT_MACROS); do \
	  folder=$(POWER_UNIT)/patched/$$macro; \
	  if tail -n 1 $$folder/run.log | grep -qx 'BENCH PASS' && test "$$(cat $$folder/exit_status)" = 0; then \
	    echo "power-unit: pim_sram_$$macro passed"; \
	  else \
	    tail -n 20 $$folder/run.log; \
	    echo "power-unit: pim_sram_$$macro FAILED (exit $$(cat $$folder/exit_status)), see $$folder/run.log"; \
	    failed=$$(( failed + 1 )); \
	  fi; \
	done; test $$failed -eq 0

# Passes only where the run reached its end and failed on macro clock
# pulses of idle edges
power-unit-unpatched:
	$(call power_unit_run,rtl,$(POWER_UNIT)/unpatched,tests/unit/sram/pim_sram_release22.sv)
	@failed=0; for macro in $(POWER_UNIT_MACROS); do \
	  folder=$(POWER_UNIT)/unpatched/$$macro; \
	  if tail -n 1 $$folder/run.log | grep -qx 'BENCH FAIL' \
	      && grep -Eq '^ERRORS [0-9x]+ clock [1-9]' $$folder/run.log \
	      && grep -Eq '^ERROR at .*: edge [0-9]+: macro clock pulsed 1 times, expected 0' $$folder/run.log; then \
	    echo "power-unit: release 2.2's pim_sram_$$macro fails the macro clock check, as it must"; \
	  else \
	    tail -n 20 $$folder/run.log; \
	    echo "power-unit: release 2.2's pim_sram_$$macro did not fail the macro clock check, see $$folder/run.log"; \
	    failed=$$(( failed + 1 )); \
	  fi; \
	done; test $$failed -eq 0
