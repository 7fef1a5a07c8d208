ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/clocking
VERILATOR ?= verilator
VFLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j 4 -O1

CELL_MODELS := $(addprefix $(ROOT)/models/,ICGx1_ASAP7_75t_R.sv ICGx4_ASAP7_75t_R.sv AO222x2_ASAP7_75t_R.sv AO22x2_ASAP7_75t_R.sv)

MUX_FILES := $(CELL_MODELS) $(addprefix $(ROOT)/rtl/,pim_sync.sv pim_clock_gate.sv pim_clock_mux.sv) \
  pim_clock_mux_tb.sv

HOST_FILES := $(CELL_MODELS) $(addprefix $(ROOT)/rtl/,pim_sync.sv pim_reset_sync.sv pim_clock_gate.sv \
  pim_clock_mux.sv pim_hclk_mux.sv pim_cdc_handshake.sv pim_ahb_slave.sv pim_regs.sv acetate_pim.sv) \
  pim_core_standin.sv acetate_pim_host_tb.sv

MUX_RUNS := 0 61 139 317 402 555 703 871 1013 1187 1240 1366 1499 1551 1597
HOST_SEEDS := 1 2 3

.PHONY: all mux host clean

all: mux host

$(BUILD)/mux/Vtb: $(MUX_FILES)
	mkdir -p $(BUILD)/mux
	$(VERILATOR) $(VFLAGS) --top-module pim_clock_mux_tb --Mdir $(BUILD)/mux -o Vtb $(MUX_FILES)

$(BUILD)/host/Vtb: $(HOST_FILES)
	mkdir -p $(BUILD)/host
	$(VERILATOR) $(VFLAGS) --top-module acetate_pim_host_tb --Mdir $(BUILD)/host -o Vtb $(HOST_FILES)

# A run passes only with BENCH PASS, no error line and a zero exit code.
CHECK_RUN = grep -q '^BENCH PASS$$' $(1) && ! grep -q 'BENCH FAIL\|ERROR\|%Error\|Assertion failed' $(1)
mux: $(BUILD)/mux/Vtb
	@for offset in $(MUX_RUNS); do \
	  $(BUILD)/mux/Vtb +verilator+seed+$$((offset + 1)) +verilator+rand+reset+2 +lo_offset_ps=$$offset > $(BUILD)/mux/run_$$offset.log 2>&1 && \
	  $(call CHECK_RUN,$(BUILD)/mux/run_$$offset.log) || { echo "mux run lo_offset_ps=$$offset failed"; tail -n 20 $(BUILD)/mux/run_$$offset.log; exit 1; }; \
	  grep '^FIGURE' $(BUILD)/mux/run_$$offset.log | tr '\\n' ' '; echo "lo_offset_ps=$$offset: BENCH PASS"; \
	done

host: $(BUILD)/host/Vtb
	@for seed in $(HOST_SEEDS); do \
	  $(BUILD)/host/Vtb +verilator+seed+$$seed +verilator+rand+reset+2 > $(BUILD)/host/run_$$seed.log 2>&1 && \
	  $(call CHECK_RUN,$(BUILD)/host/run_$$seed.log) || { echo "host run seed=$$seed failed"; tail -n 20 $(BUILD)/host/run_$$seed.log; exit 1; }; \
	  echo "host run seed=$$seed: BENCH PASS"; \
	done

clean:
	rm -rf $(BUILD)/mux $(BUILD)/host
