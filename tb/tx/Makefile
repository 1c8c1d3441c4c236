# ============================================================================
# Makefile : transmit unit testbench
# ============================================================================

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/tx

.PHONY: test faults
test:
	TX_BUILD=$(BUILD) bash run.sh

faults:
	python3 run_faults.py
