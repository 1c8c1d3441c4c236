# ============================================================================
# Makefile : encoder, snapshot publisher and pass-through unit testbench
# ============================================================================

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/feed

.PHONY: test plants
test:
	FEED_BUILD=$(BUILD) python3 run_tests.py

plants:
	FEED_BUILD=$(BUILD) python3 run_plants.py
