# ============================================================================
# Makefile : link receiver unit test, lint and synthesis
# ============================================================================

ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/link
SIM     := $(BUILD)/sim
VFLAGS  := --timing --no-sched-zero-delay -O2 -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style
CFLAGS  := -O2

LINK_RTL ?= $(ROOT)/rtl/link
RTL     := $(ROOT)/rtl/mdp_pkg.sv \
           $(LINK_RTL)/link_pkg.sv \
           $(LINK_RTL)/link_sync.sv \
           $(LINK_RTL)/link_reset_sync.sv \
           $(LINK_RTL)/link_deskew.sv \
           $(LINK_RTL)/link_frame.sv \
           $(LINK_RTL)/link_back.sv \
           $(LINK_RTL)/link_fifo_ram.sv \
           $(LINK_RTL)/link_core.sv \
           $(LINK_RTL)/link_rx.sv
PRIMS   := $(wildcard $(ROOT)/sim/ecp5/*.sv)
CELLS   := $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: test lint synth timing mutants clean

# ============================================================================
# Unit test
# ============================================================================
test: $(SIM)/Vlink_rx_tb
	cd $(BUILD) && $(SIM)/Vlink_rx_tb +verilator+seed+$(or $(SEED),1) | tee $(BUILD)/test.log
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/test.log | tail -n 1 | \
	  grep -Eq '^[0-9]+ passed, 0 failed$$' || \
	  { echo "link_rx unit test failed"; exit 1; }

$(SIM)/Vlink_rx_tb: $(RTL) $(PRIMS) link_rx_tb.sv link_engine.svh lint.vlt
	mkdir -p $(SIM)
	verilator --binary $(VFLAGS) -CFLAGS "$(CFLAGS)" +define+LINK_CDC_JITTER +incdir+$(ROOT)/tb/link \
	  --top-module link_rx_tb -Mdir $(SIM) lint.vlt $(RTL) $(PRIMS) link_rx_tb.sv

# ============================================================================
# Lint and synthesis of the receiver alone
# ============================================================================
lint:
	verilator --lint-only -Wall --timescale 1ps/1ps --top-module link_rx \
	  lint.vlt $(RTL) $(PRIMS)

synth: $(BUILD)/link_rx.json

$(BUILD)/link_rx.json: $(RTL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_slang -v $(CELLS) $(RTL) --top link_rx; \
	  synth_ecp5 -top link_rx -nowidelut -json $@; tee -o $(BUILD)/synth_stat.txt stat"

# ============================================================================
# Place and route of the receiver in a registered harness
# ============================================================================
timing: $(BUILD)/timing/report.json

$(BUILD)/timing/link_rx_timing.json: $(RTL) link_rx_timing.sv
	mkdir -p $(BUILD)/timing
	yosys -q -l $(BUILD)/timing/synth.log -p "read_slang -v $(CELLS) $(RTL) link_rx_timing.sv \
	  --top link_rx_timing; synth_ecp5 -top link_rx_timing -nowidelut -json $@; \
	  tee -o $(BUILD)/timing/synth_stat.txt stat"

$(BUILD)/timing/report.json: $(BUILD)/timing/link_rx_timing.json link_rx_timing.lpf
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $< --lpf link_rx_timing.lpf \
	  --placer static --seed $(or $(SEED),1) --report $@ -l $(BUILD)/timing/pnr.log

# ============================================================================
# Planted faults, each must make the unit test fail
# ============================================================================
mutants:
	./mutants.sh $(BUILD)/mutants

clean:
	rm -rf $(BUILD)
