# ============================================================================
# Makefile : lint, tests, synthesis, place and route, release
# ============================================================================

SHELL      := /bin/bash
PYTHON     ?= python3
BUILD      ?= build
SEED       ?= 1
DEVICE     := $(shell cat flow/nextpnr_device.txt 2>/dev/null)

RTL_PKG    := rtl/mdp_pkg.sv $(sort $(wildcard rtl/*/*_pkg.sv))
RTL_ALL    := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv rtl/*/*.sv)))
SIM_PRIMS  := $(sort $(wildcard sim/ecp5/*.sv))
LPF        := constraints/mdp.lpf
CELLS      := $(shell yosys-config --datdir)/ecp5/cells_bb.v
EBR_BB     := flow/ebr_blackbox.sv

.PHONY: test lint resets pytest unit top pins synth synth-full synth-pass pack-pass mutation \
        model regress pnr-validator pnr-pass pnr-full release clean

# ============================================================================
# CI test command
# ============================================================================
test: pins pytest lint resets unit top synth-full pack-pass mutation

# ============================================================================
# Checks
# ============================================================================
pins:
	$(PYTHON) scripts/check_pins.py

pytest:
	$(PYTHON) -m pytest -q tests

lint:
	verilator --lint-only -Wall -Wno-ZERODLY --timescale 1ps/1ps --top-module mdp_top -GPASS_THROUGH=0 \
	  flow/lint.vlt $(SIM_PRIMS) $(RTL_ALL)
	verilator --lint-only -Wall -Wno-ZERODLY --timescale 1ps/1ps --top-module mdp_top -GPASS_THROUGH=1 \
	  flow/lint.vlt $(SIM_PRIMS) $(RTL_ALL)

# every register kept through an asynchronous reset, checked in the gate netlist
$(BUILD)/resets/gates.json: $(RTL_ALL) $(EBR_BB)
	mkdir -p $(BUILD)/resets
	yosys -q -l $(BUILD)/resets/prep.log -p "read_slang -v $(CELLS) -v $(EBR_BB) --top mdp_top -G PASS_THROUGH=0 $(RTL_ALL); \
	  prep -top mdp_top -flatten; techmap; opt_clean; write_json $@"

resets: $(BUILD)/resets/gates.json flow/reset_waivers.txt
	$(PYTHON) scripts/reset_cone_check.py $< flow/reset_waivers.txt $(BUILD)/resets/report.txt

UNITS := link validator feed tx mgmt stages

unit:
	@for unit in $(UNITS); do \
	  $(MAKE) -C tb/$$unit test BUILD=$(abspath $(BUILD))/tb_$$unit || exit 1; \
	done

top:
	$(MAKE) -C tb/top test BUILD=$(abspath $(BUILD))/tb_top

# ============================================================================
# Synthesis
# ============================================================================
$(BUILD)/full/mdp_top.json: $(RTL_ALL) $(EBR_BB)
	mkdir -p $(BUILD)/full
	yosys -q -l $(BUILD)/full/synth.log -p "read_slang -v $(CELLS) -v $(EBR_BB) --top mdp_top -G PASS_THROUGH=0 $(RTL_ALL); \
	  synth_ecp5 -top mdp_top -nowidelut -json $@; stat -width"

$(BUILD)/pass/mdp_top.json: $(RTL_ALL) $(EBR_BB)
	mkdir -p $(BUILD)/pass
	yosys -q -l $(BUILD)/pass/synth.log -p "read_slang -v $(CELLS) -v $(EBR_BB) --top mdp_top -G PASS_THROUGH=1 $(RTL_ALL); \
	  synth_ecp5 -top mdp_top -nowidelut -json $@; stat -width"

synth-full: $(BUILD)/full/mdp_top.json
synth-pass: $(BUILD)/pass/mdp_top.json

# ============================================================================
# Place, route and pack
# ============================================================================
$(BUILD)/pass/mdp_top.config: $(BUILD)/pass/mdp_top.json $(LPF) flow/nextpnr_device.txt flow/pass_floorplan.py
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --textcfg $@ --placer static --pre-place flow/pass_floorplan.py \
	  --seed $(SEED) --report $(BUILD)/pass/report.json -l $(BUILD)/pass/pnr.log

$(BUILD)/pass/mdp_top.bit: $(BUILD)/pass/mdp_top.config
	ecppack --compress $< $@

pack-pass: $(BUILD)/pass/mdp_top.bit

mutation:
	$(PYTHON) scripts/mutation.py run

# ============================================================================
# Outside CI
# ============================================================================
model:
	$(MAKE) -C models

# every testbench over many seeds, JOBS processes side by side
regress:
	$(PYTHON) scripts/regress.py --build $(BUILD)/regress --jobs $(or $(JOBS),10)

clean:
	rm -rf $(BUILD)/*
include flow/release.mk
