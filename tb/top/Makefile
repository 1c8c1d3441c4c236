# ============================================================================
# Makefile : top-level testbench, build and runs
# ============================================================================

ROOT      := $(abspath ../..)
BUILD     ?= $(ROOT)/build/tb_top
PYTHON    ?= python3
JOBS      ?= 8
THREADS   ?= 1
RUN_JOBS  ?= $(JOBS)

RTL_PKG   := $(ROOT)/rtl/mdp_pkg.sv $(sort $(wildcard $(ROOT)/rtl/*/*_pkg.sv))
RTL_ALL   := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/rtl/*/*.sv)))
SIM_PRIMS := $(sort $(wildcard $(ROOT)/sim/ecp5/*.sv))
TB_PKG    := tb_top_pkg.sv
TB_ALL    := $(TB_PKG) tb_engine.sv tb_rgmii_capture.sv tb_rgmii_source.sv tb_fifo_assert.sv \
             tb_gray_assert.sv tb_mdio_phy.sv tb_top.sv
SOURCES   := $(SIM_PRIMS) $(ROOT)/sim/cdc/cdc_skew.sv $(RTL_ALL) $(TB_ALL)

# Verilator settings shared by every image. The C++ is built at -O2 for the
# host's generic target, never with -march=native.
VERILATOR := verilator --binary --timing --top-module tb_top -Wno-fatal -Wno-lint -Wno-style \
             -Wno-TIMESCALEMOD +define+LINK_CDC_JITTER +define+CDC_JITTER -O3 --threads $(THREADS) \
             -CFLAGS -O2 -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_SLOW=-O1 --build-jobs $(JOBS)

.PHONY: build build-pass build-full test long coverage clean

# ============================================================================
# Images
# ============================================================================
$(BUILD)/pass/Vtb_top: $(SOURCES) Makefile
	mkdir -p $(BUILD)/pass
	$(VERILATOR) -GPASS_THROUGH=1 -Mdir $(BUILD)/pass -o Vtb_top $(SOURCES) >$(BUILD)/pass/build.log 2>&1 \
	  || (tail -40 $(BUILD)/pass/build.log; exit 1)

$(BUILD)/full/Vtb_top: $(SOURCES) Makefile
	mkdir -p $(BUILD)/full
	$(VERILATOR) -GPASS_THROUGH=0 -Mdir $(BUILD)/full -o Vtb_top $(SOURCES) >$(BUILD)/full/build.log 2>&1 \
	  || (tail -40 $(BUILD)/full/build.log; exit 1)

$(BUILD)/cov_pass/Vtb_top: $(SOURCES) Makefile
	mkdir -p $(BUILD)/cov_pass
	$(VERILATOR) --coverage-line -GPASS_THROUGH=1 -Mdir $(BUILD)/cov_pass -o Vtb_top $(SOURCES) \
	  >$(BUILD)/cov_pass/build.log 2>&1 || (tail -40 $(BUILD)/cov_pass/build.log; exit 1)

$(BUILD)/cov_full/Vtb_top: $(SOURCES) Makefile
	mkdir -p $(BUILD)/cov_full
	$(VERILATOR) --coverage-line -GPASS_THROUGH=0 -Mdir $(BUILD)/cov_full -o Vtb_top $(SOURCES) \
	  >$(BUILD)/cov_full/build.log 2>&1 || (tail -40 $(BUILD)/cov_full/build.log; exit 1)

build-pass: $(BUILD)/pass/Vtb_top
build-full: $(BUILD)/full/Vtb_top

# An image that does not build is not a stop here: the runner counts each of
# its cases as failed.
build:
	-$(MAKE) -k -j2 build-pass build-full

# ============================================================================
# Runs
# ============================================================================
CASES     ?= $(ROOT)/tests/cases
SEED      ?=
SEED_RUNS := $(BUILD)/runs$(if $(filter-out 1,$(SEED)),_seed$(SEED))

# The member runs decode the captures of the runs, so they follow them, and
# either failing fails the target. An old member summary is removed first so
# that it is never read as the result of this run.
test: build
	rm -f $(SEED_RUNS)/member.json $(BUILD)/member_short.rst
	status=0; \
	$(PYTHON) run_cases.py --build $(BUILD) --set short --jobs $(RUN_JOBS) --cases $(CASES) \
	  $(if $(SEED),--seed $(SEED)) || status=1; \
	$(PYTHON) member_runs.py --build $(BUILD) --set short --jobs $(RUN_JOBS) --cases $(CASES) \
	  --every-kind $(if $(SEED),--seed $(SEED)) || status=1; \
	exit $$status

# The long cases are generated into the build folder at each run and are
# not committed. The figures and the member runs' summary are written out
# even when a run fails, and old summaries are removed first so that they
# are never read as the result of this run.
LONG_RECORDS  ?= 20000
LONG_MESSAGES ?= 2500
TRADE_SHARE   ?= 0.25
COVERAGE_MIN  ?= 90

long: build
	mkdir -p $(BUILD)/cases_long
	rm -f $(BUILD)/runs/summary.json $(BUILD)/long.rst $(BUILD)/runs/member.json $(BUILD)/member_long.rst
	cd $(ROOT) && $(PYTHON) -m mdp.stimulus --out $(BUILD)/cases_long --long $(LONG_RECORDS) \
	  --trade-share $(TRADE_SHARE) --case random_long
	$(PYTHON) long_cases.py --out $(BUILD)/cases_long --messages $(LONG_MESSAGES)
	status=0; \
	$(PYTHON) run_cases.py --build $(BUILD) --set long --jobs $(RUN_JOBS) --cases $(BUILD)/cases_long || status=1; \
	$(PYTHON) member_runs.py --build $(BUILD) --set long --jobs $(RUN_JOBS) --cases $(BUILD)/cases_long \
	  || status=1; \
	$(PYTHON) $(ROOT)/scripts/release_summary.py long --runs $(BUILD)/runs/summary.json \
	  --out $(BUILD)/long.rst || status=1; \
	exit $$status

coverage:
	-$(MAKE) $(BUILD)/cov_pass/Vtb_top
	-$(MAKE) $(BUILD)/cov_full/Vtb_top
	rm -f $(BUILD)/runs_cov/summary.json $(BUILD)/runs_cov/coverage.txt $(BUILD)/coverage.rst
	status=0; \
	$(PYTHON) run_cases.py --build $(BUILD) --set short --coverage --jobs $(RUN_JOBS) --cases $(CASES) || status=1; \
	$(PYTHON) $(ROOT)/scripts/release_summary.py coverage --report $(BUILD)/runs_cov/coverage.txt \
	  --runs $(BUILD)/runs_cov/summary.json --minimum $(COVERAGE_MIN) --out $(BUILD)/coverage.rst || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
