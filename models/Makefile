# ============================================================================
# Makefile : Murphi model checks, run outside CI
# ============================================================================

BUILD ?= $(abspath $(CURDIR)/../build/model)

.PHONY: all clean

all:
	sh ./run.sh $(BUILD)

clean:
	rm -rf $(BUILD)
