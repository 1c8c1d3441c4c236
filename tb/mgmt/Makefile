# ============================================================================
# Makefile : management port smoke test
# ============================================================================

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/tb_mgmt
SEED  ?= 1

MGMT_RTL ?= $(ROOT)/rtl/mgmt
SOURCES := $(ROOT)/rtl/mdp_pkg.sv $(ROOT)/sim/ecp5/mgmt_prims.sv $(wildcard $(ROOT)/sim/ecp5/tx_prims.sv) \
           $(ROOT)/sim/cdc/cdc_skew.sv $(ROOT)/rtl/tx/tx_pkg.sv $(filter-out %tx_pkg.sv,$(wildcard $(ROOT)/rtl/tx/*.sv)) \
           $(ROOT)/rtl/top/reset_sync.sv $(MGMT_RTL)/*.sv tb_mgmt.sv

# The seed draws the request timing and clock phases of tb_mgmt and the stops
# of tb_rx_stop, and CDC_JITTER takes a changing bit of each crossing late at
# random. MGMT_RTL names the folder of the port's RTL, so that a planted copy
# can be built.
.PHONY: build build-rx-stop test rx-stop
build:
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+CDC_JITTER --top-module tb_mgmt \
	  -Mdir $(BUILD) -o tb_mgmt $(SOURCES) >$(BUILD)/build.log 2>&1 || (tail -30 $(BUILD)/build.log; exit 1)

test: build rx-stop
	$(BUILD)/tb_mgmt +verilator+seed+$(SEED)

# ============================================================================
# Receive read count across a stopped receive clock
# ============================================================================
RX_STOP_SOURCES := $(ROOT)/rtl/mdp_pkg.sv $(ROOT)/sim/cdc/cdc_skew.sv $(MGMT_RTL)/mgmt_rx.sv tb_rx_stop.sv

build-rx-stop:
	mkdir -p $(BUILD)/rx_stop
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+CDC_JITTER --top-module tb_rx_stop \
	  -Mdir $(BUILD)/rx_stop -o tb_rx_stop $(RX_STOP_SOURCES) >$(BUILD)/rx_stop/build.log 2>&1 || \
	  (tail -30 $(BUILD)/rx_stop/build.log; exit 1)

rx-stop: build-rx-stop
	$(BUILD)/rx_stop/tb_rx_stop +verilator+seed+$(SEED) | tee $(BUILD)/rx_stop/test.log
	grep -q '^PASS rx_read_count_after_stop$$' $(BUILD)/rx_stop/test.log

# ============================================================================
# Planted faults, each must make its named test fail
# ============================================================================
.PHONY: plants
plants:
	./plants.sh $(BUILD)/plants
