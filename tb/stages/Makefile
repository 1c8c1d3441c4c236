# ============================================================================
# Makefile : transmit reset copies testbench
# ============================================================================

ROOT      := $(abspath ../..)
SOURCE    ?= $(ROOT)
BUILD     ?= $(ROOT)/build/tb_stages
PYTHON    ?= python3
JOBS      ?= 8
SEED      ?= 1

# Sources and defines as in the top-level testbench. SOURCE names the tree
# whose rtl/ and sim/ are built, so that a planted copy can be built alone.
RTL_PKG   := $(SOURCE)/rtl/mdp_pkg.sv $(sort $(wildcard $(SOURCE)/rtl/*/*_pkg.sv))
RTL_ALL   := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard $(SOURCE)/rtl/*.sv $(SOURCE)/rtl/*/*.sv)))
SIM_PRIMS := $(sort $(wildcard $(SOURCE)/sim/ecp5/*.sv))
SOURCES   := $(SIM_PRIMS) $(SOURCE)/sim/cdc/cdc_skew.sv $(RTL_ALL) $(abspath tb_stages.sv)

VERILATOR := verilator --binary --timing --top-module tb_stages -Wno-fatal -Wno-lint -Wno-style \
             -Wno-TIMESCALEMOD +define+LINK_CDC_JITTER +define+CDC_JITTER -O3 --threads 1 \
             -CFLAGS -O2 -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_SLOW=-O1 --build-jobs $(JOBS)

.PHONY: build test plants clean

# ============================================================================
# Image and run
# ============================================================================
$(BUILD)/Vtb_stages: $(SOURCES) Makefile
	mkdir -p $(BUILD)
	$(VERILATOR) -Mdir $(BUILD) -o Vtb_stages $(SOURCES) >$(BUILD)/build.log 2>&1 \
	  || (tail -40 $(BUILD)/build.log; exit 1)

build: $(BUILD)/Vtb_stages

# The log is written first and read back, so a crash or a missing result
# line fails the target as well as a failed check.
test: build
	rm -f $(BUILD)/run.log
	cd $(BUILD) && ./Vtb_stages +verilator+seed+$(SEED) >run.log 2>&1; status=$$?; cat run.log; \
	  grep -q '^tb_stages: PASS' run.log && [ $$status -eq 0 ]

# ============================================================================
# Planted faults
# ============================================================================
plants:
	$(PYTHON) plants.py --root $(ROOT) --build $(BUILD)/plants --jobs $(JOBS)

clean:
	rm -rf $(BUILD)
