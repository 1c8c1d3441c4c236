# ============================================================================
# Makefile : management port smoke test
# ============================================================================

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/tb_mgmt

SOURCES := $(ROOT)/rtl/mdp_pkg.sv $(ROOT)/sim/ecp5/mgmt_prims.sv $(wildcard $(ROOT)/sim/ecp5/tx_prims.sv) \
           $(ROOT)/rtl/tx/tx_pkg.sv $(filter-out %tx_pkg.sv,$(wildcard $(ROOT)/rtl/tx/*.sv)) $(ROOT)/rtl/top/reset_sync.sv $(ROOT)/rtl/mgmt/*.sv tb_mgmt.sv

.PHONY: test
test:
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_mgmt \
	  -Mdir $(BUILD) -o tb_mgmt $(SOURCES) >$(BUILD)/build.log 2>&1 || (tail -30 $(BUILD)/build.log; exit 1)
	$(BUILD)/tb_mgmt
