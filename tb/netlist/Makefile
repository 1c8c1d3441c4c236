# ============================================================================
# Makefile : netlist smoke test and four-state run
# ============================================================================

ROOT      := $(abspath ../..)
BUILD     ?= $(ROOT)/build/netlist
PYTHON    ?= python3
JOBS      ?= 8
IMAGE     ?= pass

RTL_PKG   := $(ROOT)/rtl/mdp_pkg.sv $(sort $(wildcard $(ROOT)/rtl/*/*_pkg.sv))
RTL_ALL   := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/rtl/*/*.sv)))
SIM_PRIMS := $(sort $(wildcard $(ROOT)/sim/ecp5/*.sv))
CELLS_BB  ?= $(shell yosys-config --datdir)/ecp5/cells_bb.v
CELLS_SIM ?= $(shell yosys-config --datdir)/ecp5/cells_sim.v
SIMCELLS  := $(shell yosys-config --datdir)/simcells.v

PASS_THROUGH_pass := 1
PASS_THROUGH_full := 0

.PHONY: netlist ebr smoke smoke-build four-state

# ============================================================================
# Netlist
# ============================================================================
# NETLIST, when given, is used as it stands and nothing is synthesized.
NETLIST   ?= $(BUILD)/$(IMAGE)/mdp_top_netlist.v

$(BUILD)/$(IMAGE)/mdp_top_netlist.v: $(RTL_ALL) $(ROOT)/flow/ebr_blackbox.sv
	mkdir -p $(BUILD)/$(IMAGE)
	yosys -q -l $(BUILD)/$(IMAGE)/synth.log -p "read_slang -v $(CELLS_BB) -v $(ROOT)/flow/ebr_blackbox.sv --top mdp_top \
	  -G PASS_THROUGH=$(PASS_THROUGH_$(IMAGE)) $(RTL_ALL); synth_ecp5 -top mdp_top -nowidelut; \
	  tee -q -o $(BUILD)/$(IMAGE)/stat.txt stat -width; write_verilog -noattr $@"

netlist: $(NETLIST)

# ============================================================================
# Netlist smoke test
# ============================================================================
# The short case runs through tb/top/run_cases.py on a simulator built from
# the gate netlist, the project's primitive models and the Yosys cell models
# (cells_sim.v, and simcells.v for the MDIO tristate buffer). The block RAM
# model is listed before cells_sim.v, whose DP16KD is a blackbox, because
# Verilator keeps the first of two declarations. NO_INCLUDES keeps
# cells_sim.v from reading cells_ff.vh and cells_io.vh a second time.
SMOKE          := $(BUILD)/smoke
SMOKE_DIR      := $(SMOKE)/$(IMAGE)
SMOKE_RUN_pass := pass_random_small
SMOKE_RUN_full := random_small
TB_TOP         := $(ROOT)/tb/top
TB_ALL         := $(addprefix $(TB_TOP)/,tb_top_pkg.sv tb_engine.sv tb_rgmii_capture.sv \
                  tb_rgmii_source.sv tb_fifo_assert.sv tb_mdio_phy.sv tb_top.sv)
EBR_PRIMS      := $(ROOT)/sim/ecp5/ebr_prims.sv
FF_PRIMS       := $(ROOT)/sim/ecp5/ff_prims.sv
CELL_PRIMS     := $(EBR_PRIMS) $(filter-out $(EBR_PRIMS) $(FF_PRIMS),$(SIM_PRIMS))

VERILATOR      := verilator --binary --timing --top-module tb_top -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-TIMESCALEMOD -O3 --threads 1 -CFLAGS -O2 -MAKEFLAGS OPT_FAST=-O2 \
                  -MAKEFLAGS OPT_SLOW=-O1 --build-jobs $(JOBS)

$(SMOKE_DIR)/wrapper.sv: $(NETLIST) netlist_shim.py
	mkdir -p $(SMOKE_DIR)
	$(PYTHON) netlist_shim.py --netlist $(NETLIST) --gate $(SMOKE_DIR)/gate.v \
	  --wrapper $@ --probes $(SMOKE_DIR)/probes.txt --pass-through $(PASS_THROUGH_$(IMAGE))

$(SMOKE_DIR)/Vtb_top: $(SMOKE_DIR)/wrapper.sv $(CELL_PRIMS) $(CELLS_SIM) $(SIMCELLS) $(TB_ALL) Makefile
	rm -f $@
	$(VERILATOR) -GPASS_THROUGH=$(PASS_THROUGH_$(IMAGE)) +incdir+$(dir $(CELLS_SIM)) +define+NO_INCLUDES +define+GATE_NETLIST \
	  -Mdir $(SMOKE_DIR)/obj -o Vtb_top $(CELL_PRIMS) $(CELLS_SIM) $(SIMCELLS) $(ROOT)/rtl/mdp_pkg.sv \
	  $(SMOKE_DIR)/gate.v $(SMOKE_DIR)/wrapper.sv $(TB_ALL) >$(SMOKE_DIR)/build.log 2>&1 \
	  || { tail -40 $(SMOKE_DIR)/build.log; exit 1; }
	@if grep "^%Warning-MODDUP" $(SMOKE_DIR)/build.log | grep -v "cells_sim.v:.*'DP16KD'" | grep -q .; then \
	  grep "^%Warning-MODDUP" $(SMOKE_DIR)/build.log; echo "smoke: a primitive model is declared twice"; exit 1; fi
	cp $(SMOKE_DIR)/obj/Vtb_top $@

# A simulator that does not build is counted by the runner as a failed run.
smoke-build:
	-$(MAKE) $(SMOKE_DIR)/Vtb_top

smoke: smoke-build
	$(PYTHON) smoke.py --build $(SMOKE) --run $(SMOKE_RUN_$(IMAGE)) --probes $(SMOKE_DIR)/probes.txt \
	  $(SMOKE_OPTIONS)

# ============================================================================
# Block RAM model check
# ============================================================================
# EBR_OPTIONS=+define+EBR_PLANT builds the check with a wrong write mode.
$(BUILD)/ebr/Vtb_ebr: $(EBR_PRIMS) tb_ebr.sv Makefile
	mkdir -p $(BUILD)/ebr
	verilator --binary --timing --top-module tb_ebr -Wno-fatal -Wno-lint -Wno-style $(EBR_OPTIONS) \
	  -Mdir $(BUILD)/ebr/obj -o Vtb_ebr $(EBR_PRIMS) tb_ebr.sv >$(BUILD)/ebr/build.log 2>&1 \
	  || { tail -20 $(BUILD)/ebr/build.log; exit 1; }
	cp $(BUILD)/ebr/obj/Vtb_ebr $@

ebr:
	rm -f $(BUILD)/ebr/Vtb_ebr
	$(MAKE) $(BUILD)/ebr/Vtb_ebr
	$(BUILD)/ebr/Vtb_ebr | tee $(BUILD)/ebr/run.log | grep "^EBR"
	@grep -q "^EBR: PASS" $(BUILD)/ebr/run.log && echo "1 passed, 0 failed" || { echo "0 passed, 1 failed"; exit 1; }

# ============================================================================
# Four-state run
# ============================================================================
# Both images run in Icarus from power-on through reset release, with the
# clocks running and the links idle. Copies of the RTL with the rewrites of
# icarus_sources.py are compiled, and the RTL itself is never changed.
FOUR_STATE_NS ?= 20000

four-state:
	$(PYTHON) four_state.py --build $(BUILD)/four_state --run-ns $(FOUR_STATE_NS) $(FOUR_STATE_OPTIONS)
