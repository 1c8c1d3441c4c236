# ============================================================================
# Makefile : transmit unit testbench
# ============================================================================

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/tx
SEED  ?= 1

.PHONY: build test faults

build:
	mkdir -p $(BUILD)
	TX_BUILD=$(BUILD) TX_BUILD_ONLY=1 bash run.sh

# The testbench always reaches $finish, so the verdict is taken from its
# closing line and a run without one fails.
test:
	mkdir -p $(BUILD)
	TX_BUILD=$(BUILD) bash run.sh +verilator+seed+$(SEED) | tee $(BUILD)/test.log
	@grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/test.log || { echo "transmit unit test failed"; exit 1; }

faults:
	python3 run_faults.py
