# ============================================================================
# Makefile : encoder, snapshot publisher and pass-through unit testbench
# ============================================================================

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/feed
SEED  ?=

# With no SEED, each run keeps the seed that its row names, or seed 1.
.PHONY: test plants
test:
	FEED_BUILD=$(BUILD) python3 run_tests.py $(if $(SEED),--seed $(SEED))

plants:
	FEED_BUILD=$(BUILD) python3 run_plants.py
