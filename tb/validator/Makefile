# ============================================================================
# Makefile : validator unit testbench
# ============================================================================

ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/validator/tb
RECORDS ?= 4000
SEED    ?= 1

RTL     := $(ROOT)/rtl/mdp_pkg.sv \
           $(ROOT)/rtl/validator/validator_queue.sv \
           $(ROOT)/rtl/validator/row_ram.sv \
           $(ROOT)/rtl/validator/validator.sv
PRIMS   := $(ROOT)/sim/ecp5/ebr_prims.sv
TB      := tb_validator.sv

# The testbench is built with Verilator's default warnings, which do not stop
# the build, and the RTL alone is linted with -Wall by the lint target. Output
# splitting is off because Verilator 5.046 puts a fork's join object and the
# coroutines that use it in different C++ files, which then do not compile.
# The C++ is compiled at -O0, because the inlined record builders make one
# file of about 7 MB that takes minutes at the default -Os, while the run
# itself takes about two seconds.
VERILATOR_FLAGS := --binary --timing --top-module tb_validator -Wno-DECLFILENAME -Wno-fatal \
                   --timescale 1ns/1ps -O3 -j 3 --output-split 0 --output-split-cfuncs 0 \
                   --x-initial unique --x-assign unique \
                   -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0

.PHONY: test lint mutants clean

# ============================================================================
# Unit test
# ============================================================================
$(BUILD)/Vtb_validator: $(PRIMS) $(RTL) $(TB) Makefile
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD) -o Vtb_validator $(PRIMS) $(RTL) $(TB) > $(BUILD)/build.log 2>&1 \
	  || { tail -40 $(BUILD)/build.log; exit 1; }

test: $(BUILD)/Vtb_validator
	$(BUILD)/Vtb_validator +records=$(RECORDS) +verilator+seed+$(SEED) +verilator+rand+reset+2 \
	  +trace=$(BUILD)/trace.txt | tee $(BUILD)/test.log
	python3 check_trace.py $(BUILD)/trace.txt | tee $(BUILD)/trace.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/test.log
	grep -q '^trace check passed$$' $(BUILD)/trace.log

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module validator \
	  $(ROOT)/flow/lint.vlt $(PRIMS) $(RTL)

clean:
	rm -rf $(BUILD)

# ============================================================================
# Planted faults, each of which the unit test must catch
# ============================================================================
MUTANT_JOBS ?= 3

mutants:
	mkdir -p $(BUILD)/mutants
	grep -v '^#' mutants.txt | tr '\n' '\0' | \
	  xargs -0 -P $(MUTANT_JOBS) -I{} ./run_mutant.sh $(BUILD)/mutants '{}' | sort | tee $(BUILD)/mutants/summary.txt
	! grep -qE '^(MISSED|NOT APPLIED|NOT BUILT)' $(BUILD)/mutants/summary.txt

# ============================================================================
# Link drain behind a validator that holds its record
# ============================================================================
# The link receiver and the validator together, because the drain that the
# test drives is in the link core. It runs before the unit test. The engine
# model, lanes and back channel are included from the link unit testbench.
DRAIN_RTL := $(ROOT)/rtl/mdp_pkg.sv \
             $(addprefix $(ROOT)/rtl/link/,link_pkg.sv link_sync.sv link_reset_sync.sv \
               link_deskew.sv link_frame.sv link_back.sv link_fifo_ram.sv link_core.sv link_rx.sv) \
             $(ROOT)/rtl/validator/validator_queue.sv \
             $(ROOT)/rtl/validator/row_ram.sv \
             $(ROOT)/rtl/validator/validator.sv

.PHONY: drain

$(BUILD)/drain/Vtb_link_drain: $(DRAIN_RTL) $(wildcard $(ROOT)/sim/ecp5/*.sv) tb_link_drain.sv \
                               $(ROOT)/tb/link/link_engine.svh Makefile
	mkdir -p $(BUILD)/drain
	verilator --binary --timing --no-sched-zero-delay --top-module tb_link_drain -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ps/1ps -O2 -j 3 +define+LINK_CDC_JITTER -CFLAGS -O1 --Mdir $(BUILD)/drain \
	  +incdir+$(ROOT)/tb/link -o Vtb_link_drain $(wildcard $(ROOT)/sim/ecp5/*.sv) $(DRAIN_RTL) tb_link_drain.sv \
	  > $(BUILD)/drain/build.log 2>&1 || { tail -40 $(BUILD)/drain/build.log; exit 1; }

drain: $(BUILD)/drain/Vtb_link_drain
	$(BUILD)/drain/Vtb_link_drain +verilator+seed+$(SEED) | tee $(BUILD)/drain/test.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/drain/test.log

test: drain
