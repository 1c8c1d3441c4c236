# ============================================================================
# release.mk : place and route, pack and release, outside CI
# ============================================================================

FLOW_DIR       := $(BUILD)/flow
STAGE          := $(PYTHON) flow/stage.py
SEEDS          := 1 2 3 4
COMMITTED_SEED := 1
CELLS_BB       := $(shell yosys-config --datdir)/ecp5/cells_bb.v
EBR_BB         := flow/ebr_blackbox.sv
CELLS_SIM      := $(shell yosys-config --datdir)/ecp5/cells_sim.v
PNR_OPTIONS    := $(DEVICE) --placer static
SLANG_OPTIONS  ?=
SUBMAKE        := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: growth growth-baseline pnr-full-signoff flow-synth-validator flow-synth-pass flow-synth-full \
        flow-netlist-full flow-check-tree flow-release-long flow-release-coverage \
        flow-release-smoke flow-release-four-state flow-release-regress flow-release-summary \
        flow-release-chain flow-release-model \
        $(foreach seed,$(SEEDS),flow-release-seed$(seed))

# ============================================================================
# Synthesis
# ============================================================================
VALIDATOR_RTL := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/validator/*.sv)))

flow-synth-validator:
	$(STAGE) $(FLOW_DIR)/validator/synth.stamp --tool yosys $(VALIDATOR_RTL) $(EBR_BB) -- \
	  yosys -q -l $(FLOW_DIR)/validator/synth.log -p "read_slang $(SLANG_OPTIONS) -v $(EBR_BB) \
	  --top validator $(VALIDATOR_RTL); synth_ecp5 -top validator -nowidelut \
	  -json $(FLOW_DIR)/validator/validator.json; tee -q -o $(FLOW_DIR)/validator/stat.txt stat -width"

flow-synth-pass:
	$(STAGE) $(FLOW_DIR)/pass/synth.stamp --tool yosys $(RTL_ALL) $(CELLS_BB) $(EBR_BB) -- \
	  yosys -q -l $(FLOW_DIR)/pass/synth.log -p "read_slang $(SLANG_OPTIONS) -v $(CELLS_BB) -v $(EBR_BB) \
	  --top mdp_top -G PASS_THROUGH=1 $(RTL_ALL); synth_ecp5 -top mdp_top -nowidelut \
	  -json $(FLOW_DIR)/pass/mdp_top.json; tee -q -o $(FLOW_DIR)/pass/stat.txt stat -width"

flow-synth-full:
	$(STAGE) $(FLOW_DIR)/full/synth.stamp --tool yosys $(RTL_ALL) $(CELLS_BB) $(EBR_BB) -- \
	  yosys -q -l $(FLOW_DIR)/full/synth.log -p "read_slang $(SLANG_OPTIONS) -v $(CELLS_BB) -v $(EBR_BB) \
	  --top mdp_top -G PASS_THROUGH=0 $(RTL_ALL); synth_ecp5 -top mdp_top -nowidelut \
	  -json $(FLOW_DIR)/full/mdp_top.json; tee -q -o $(FLOW_DIR)/full/stat.txt stat -width"

# gate-level netlist for the smoke test, simulated with CELLS_SIM
flow-netlist-full: flow-synth-full
	$(STAGE) $(FLOW_DIR)/full/netlist.stamp --tool yosys $(FLOW_DIR)/full/mdp_top.json -- \
	  yosys -q -p "read_json $(FLOW_DIR)/full/mdp_top.json; \
	  write_verilog -noattr $(FLOW_DIR)/full/mdp_top_netlist.v"

# ============================================================================
# Units synthesized alone, against the release 1.0 baseline
# ============================================================================
# The validator and the encoder may each grow by a tenth in LUT4 with no added
# EBR. The baseline is rebuilt from the release 1.0 commit by growth-baseline
# and the current tree is measured by the same script.
GROWTH_COMMIT   := f709a6a
GROWTH_BASELINE := runs/trade-growth/baseline.tsv
GROWTH_DIR      := $(FLOW_DIR)/growth

growth-baseline:
	rm -rf $(GROWTH_DIR)/base && mkdir -p $(GROWTH_DIR)/base
	git archive $(GROWTH_COMMIT) rtl flow | tar -x -C $(GROWTH_DIR)/base
	$(PYTHON) scripts/unit_growth.py synth --tree $(GROWTH_DIR)/base --commit $(GROWTH_COMMIT) \
	  --out $(GROWTH_DIR)/baseline.tsv
	diff $(GROWTH_DIR)/baseline.tsv $(GROWTH_BASELINE)

growth:
	$(STAGE) $(GROWTH_DIR)/units.stamp --tool $(PYTHON) --tool yosys $(RTL_ALL) $(EBR_BB) scripts/unit_growth.py -- \
	  $(PYTHON) scripts/unit_growth.py synth --tree . --commit "$$(git rev-parse --short HEAD)" \
	  --out $(GROWTH_DIR)/units.tsv
	$(PYTHON) scripts/unit_growth.py compare $(GROWTH_BASELINE) $(GROWTH_DIR)/units.tsv \
	  --out $(GROWTH_DIR)/growth.txt

# ============================================================================
# Place and route, one run per seed
# ============================================================================
# Each run has a name (validator, pass, full, full-trial), a netlist, its
# own nextpnr options and its own report options.

VALIDATOR_CLOCK := clk=120

PNR_NETLIST_validator := $(FLOW_DIR)/validator/validator.json
PNR_SYNTH_validator   := flow-synth-validator
PNR_ENV_validator     := env OOC_CLOCKS=$(VALIDATOR_CLOCK)
PNR_FLAGS_validator   := --out-of-context --pre-pack flow/ooc_clocks.py
REPORT_FLAGS_validator := --clock $(VALIDATOR_CLOCK) --scope validator

PNR_NETLIST_pass := $(FLOW_DIR)/pass/mdp_top.json
PNR_SYNTH_pass   := flow-synth-pass
PNR_FLAGS_pass   := --lpf $(LPF) --pre-place flow/pass_floorplan.py
REPORT_FLAGS_pass := --lpf $(LPF) --scope image --absent validator,snapshot

PNR_NETLIST_full := $(FLOW_DIR)/full/mdp_top.json
PNR_SYNTH_full   := flow-synth-full
PNR_FLAGS_full   := --lpf $(LPF) --pre-place flow/floorplan.py
REPORT_FLAGS_full := --lpf $(LPF) --scope image

# The full-size trial is the only run allowed to fail timing, because its
# purpose is to see the whole image placed and routed once, however slow.
# Its report says that it is not a sign-off run.
PNR_NETLIST_full-trial := $(FLOW_DIR)/full/mdp_top.json
PNR_SYNTH_full-trial   := flow-synth-full
PNR_FLAGS_full-trial   := --lpf $(LPF) --pre-place flow/floorplan.py --timing-allow-fail
REPORT_FLAGS_full-trial := --lpf $(LPF) --scope image --not-signoff

PNR_INPUTS := flow/pnr_run.sh flow/placement_dump.py flow/ooc_clocks.py flow/floorplan.py flow/pass_floorplan.py $(LPF)

# run name, seed
define pnr_seed
flow-pnr-$(1)-seed$(2): $$(PNR_SYNTH_$(1))
	$$(STAGE) $$(FLOW_DIR)/$(1)/seed$(2)/pnr.stamp --tool nextpnr-ecp5 $$(PNR_NETLIST_$(1)) $$(PNR_INPUTS) -- \
	  $$(PNR_ENV_$(1)) flow/pnr_run.sh $$(FLOW_DIR)/$(1)/seed$(2) $$(PNR_OPTIONS) \
	  --seed $(2) --json $$(PNR_NETLIST_$(1)) $$(PNR_FLAGS_$(1)) \
	  $$(if $$(filter-out validator,$(1)),--textcfg $$(FLOW_DIR)/$(1)/seed$(2)/mdp.config)

flow-report-$(1)-seed$(2): flow-pnr-$(1)-seed$(2)
	$$(call pnr_report,$(1),$(2))

.PHONY: flow-pnr-$(1)-seed$(2) flow-report-$(1)-seed$(2)
endef

# run name, seed
pnr_report = $(PYTHON) scripts/placement_png.py $(FLOW_DIR)/$(1)/seed$(2)/placement.tsv \
	  $(FLOW_DIR)/$(1)/seed$(2)/placement.png && \
	$(PYTHON) scripts/timing_report.py run $(REPORT_FLAGS_$(1)) --name $(1)-seed$(2) \
	  --out $(FLOW_DIR)/$(1)/seed$(2)/timing.rst $(FLOW_DIR)/$(1)/seed$(2)

$(foreach run,validator pass full,$(foreach seed,$(SEEDS),$(eval $(call pnr_seed,$(run),$(seed)))))
$(eval $(call pnr_seed,full-trial,$(COMMITTED_SEED)))

# ============================================================================
# Seed sets and sign-off
# ============================================================================
# The seeds run side by side, one nextpnr each. A failing seed must not stop
# the others, so the seed set runs with -k and the verdict comes from the
# summary, which needs the committed seed and at least one other to pass.

# run name
seed_summary = $(PYTHON) scripts/timing_report.py summary $(REPORT_FLAGS_$(1)) --committed $(COMMITTED_SEED) --out $(FLOW_DIR)/$(1)/seeds.rst $(foreach seed,$(SEEDS),$(FLOW_DIR)/$(1)/seed$(seed))

# run name
crossing_check = $(PYTHON) scripts/crossing_check.py --table doc/clocking.rst --map flow/crossings.txt --out $(FLOW_DIR)/$(1)/crossings.rst $(FLOW_DIR)/$(1)/seed$(COMMITTED_SEED)/report.json

pnr-validator: flow-synth-validator
	-$(SUBMAKE) -k -j$(words $(SEEDS)) \
	  $(foreach seed,$(SEEDS),flow-report-validator-seed$(seed))
	$(call seed_summary,validator)

pnr-pass: flow-synth-pass
	-$(SUBMAKE) -k -j$(words $(SEEDS)) \
	  $(foreach seed,$(SEEDS),flow-report-pass-seed$(seed))
	status=0; \
	$(call seed_summary,pass) || status=1; \
	$(call crossing_check,pass) || status=1; \
	exit $$status
	$(STAGE) $(FLOW_DIR)/pass/pack.stamp --tool ecppack $(FLOW_DIR)/pass/seed$(COMMITTED_SEED)/mdp.config -- \
	  ecppack --compress $(FLOW_DIR)/pass/seed$(COMMITTED_SEED)/mdp.config $(FLOW_DIR)/pass/mdp_top.bit

pnr-full: flow-report-full-trial-seed$(COMMITTED_SEED)

pnr-full-signoff: flow-synth-full
	-$(SUBMAKE) -k -j$(words $(SEEDS)) \
	  $(foreach seed,$(SEEDS),flow-report-full-seed$(seed))
	status=0; \
	$(call seed_summary,full) || status=1; \
	$(call crossing_check,full) || status=1; \
	exit $$status
	$(STAGE) $(FLOW_DIR)/full/pack.stamp --tool ecppack $(FLOW_DIR)/full/seed$(COMMITTED_SEED)/mdp.config -- \
	  ecppack --compress $(FLOW_DIR)/full/seed$(COMMITTED_SEED)/mdp.config $(FLOW_DIR)/full/mdp_top.bit

# ============================================================================
# Release
# ============================================================================
# A release is built from a clean checkout, so that every figure belongs to
# one commit. The four seeds, the long runs, coverage, the netlist smoke test
# and the four-state run are independent and run side by side. A seed that
# fails timing does not stop the release stages, because the sign-off rule
# decides on the set. The summary then gathers every figure and fails on any
# that is missing or out of bounds.

RELEASE_DIR   := $(FLOW_DIR)/release
RELEASE_BUILD := $(abspath $(RELEASE_DIR))
RELEASE_JOBS  ?= 4
RELEASE_SLOTS := 8
HIERARCHY_BASELINE ?=

NETLIST_BUILD := $(abspath $(BUILD))/netlist
NETLIST_SMOKE ?= $(MAKE) -C tb/netlist smoke IMAGE=full BUILD=$(abspath $(BUILD))/netlist
FOUR_STATE    ?= $(MAKE) -C tb/netlist four-state BUILD=$(abspath $(BUILD))/netlist
TB_MAKE       := $(MAKE) --no-print-directory

# stage inputs
TB_INPUTS      := $(RTL_ALL) $(SIM_PRIMS) $(sort $(wildcard tb/top/*.sv tb/top/*.py mdp/*.py)) \
                  tb/top/Makefile templates/mdp_templates.xml $(sort $(wildcard tests/cases/*/case.json)) \
                  scripts/release_summary.py scripts/timing_report.py
NETLIST_INPUTS := $(sort $(wildcard tb/netlist/*)) $(CELLS_SIM)
TB_TOOLS       := --tool $(PYTHON) --tool verilator

# Each stage starts from an empty folder, because the testbench makefiles
# decide by date and a stage runs only when the content of its inputs has
# changed. The job counts go in through the environment, outside the
# hashed command, so that a different count does not redo a stage.
flow-release-long:
	JOBS=$(RELEASE_JOBS) RUN_JOBS=$(RELEASE_JOBS) $(STAGE) $(RELEASE_DIR)/long.stamp $(TB_TOOLS) $(TB_INPUTS) -- \
	  $(SHELL) -c 'rm -rf $(RELEASE_BUILD)/long && $(TB_MAKE) -C tb/top long BUILD=$(RELEASE_BUILD)/long'

flow-release-coverage:
	JOBS=$(RELEASE_JOBS) RUN_JOBS=$(RELEASE_JOBS) $(STAGE) $(RELEASE_DIR)/coverage.stamp $(TB_TOOLS) $(TB_INPUTS) -- \
	  $(SHELL) -c 'rm -rf $(RELEASE_BUILD)/coverage && $(TB_MAKE) -C tb/top coverage BUILD=$(RELEASE_BUILD)/coverage'

flow-release-smoke: flow-netlist-full
	@test -n "$(NETLIST_SMOKE)" || { echo "release: NETLIST_SMOKE is not set, so the netlist smoke test cannot run"; exit 1; }
	JOBS=$(RELEASE_JOBS) $(STAGE) $(RELEASE_DIR)/smoke.stamp $(TB_TOOLS) $(FLOW_DIR)/full/mdp_top_netlist.v \
	  $(TB_INPUTS) $(NETLIST_INPUTS) -- $(SHELL) -c 'set -o pipefail; rm -rf $(NETLIST_BUILD)/smoke && \
	  NETLIST=$(abspath $(FLOW_DIR)/full/mdp_top_netlist.v) CELLS_SIM=$(CELLS_SIM) \
	  $(NETLIST_SMOKE) 2>&1 | tee $(RELEASE_DIR)/smoke.log'

flow-release-four-state:
	@test -n "$(FOUR_STATE)" || { echo "release: FOUR_STATE is not set, so the Icarus four-state run cannot run"; exit 1; }
	$(STAGE) $(RELEASE_DIR)/four_state.stamp --tool $(PYTHON) --tool iverilog $(RTL_ALL) $(SIM_PRIMS) $(NETLIST_INPUTS) -- \
	  $(SHELL) -c 'set -o pipefail; $(FOUR_STATE) 2>&1 | tee $(RELEASE_DIR)/four_state.log'

# The seed regression keeps its images and logs in its own folder, and its
# summary is read by the release summary even when a seed failed.
REGRESS_JOBS   ?= 10
REGRESS_DIR    := $(RELEASE_BUILD)/regress
REGRESS_INPUTS := $(RTL_ALL) $(SIM_PRIMS) $(sort $(wildcard sim/cdc/*.sv mdp/*.py)) \
                  $(shell find tb/link tb/validator tb/feed tb/tx tb/mgmt tb/stages tb/top tests/cases \
                    -type f -not -path '*/__pycache__/*' -not -name '*.rst' | sort) \
                  templates/mdp_templates.xml scripts/regress.py scripts/gen_fast_tables.py

flow-release-regress:
	JOBS=$(REGRESS_JOBS) $(STAGE) $(RELEASE_DIR)/regress.stamp $(TB_TOOLS) $(REGRESS_INPUTS) -- \
	  $(SHELL) -c 'rm -rf $(REGRESS_DIR) && $(PYTHON) scripts/regress.py --build $(REGRESS_DIR)'

# The Murphi models need rumur and a C compiler, which the release machine
# must have; CI does not run them.
MODEL_INPUTS  := $(sort $(wildcard models/*))
MODEL_THREADS ?= 3

flow-release-model:
	MODEL_THREADS=$(MODEL_THREADS) $(STAGE) $(RELEASE_DIR)/model.stamp --tool rumur $(MODEL_INPUTS) -- \
	  $(SHELL) -c 'rm -rf $(RELEASE_BUILD)/model && $(TB_MAKE) -C models BUILD=$(RELEASE_BUILD)/model'

$(foreach seed,$(SEEDS),$(eval flow-release-seed$(seed): flow-pnr-full-seed$(seed) ; \
  -$$(call pnr_report,full,$(seed))))

# The protocol model checks are timed (five minutes each), so they run first,
# beside the four routers only, and the simulation stages follow them in the
# same chain. The chain waits for the full synthesis, which the routers and
# the smoke test share, so that one make builds it once.
RELEASE_CHAIN  := flow-release-long flow-release-coverage flow-release-smoke flow-release-four-state \
                  growth flow-release-regress

flow-release-chain: flow-synth-full
	+status=0; \
	$(SUBMAKE) flow-release-model || status=1; \
	$(SUBMAKE) -k $(RELEASE_CHAIN) || status=1; \
	exit $$status

RELEASE_STAGES := $(foreach seed,$(SEEDS),flow-release-seed$(seed)) flow-release-chain

flow-release-summary:
	mkdir -p $(RELEASE_DIR)
	status=0; \
	$(call seed_summary,full) || status=1; \
	$(call crossing_check,full) || status=1; \
	$(STAGE) $(FLOW_DIR)/full/pack.stamp --tool ecppack $(FLOW_DIR)/full/seed$(COMMITTED_SEED)/mdp.config -- \
	  ecppack --compress $(FLOW_DIR)/full/seed$(COMMITTED_SEED)/mdp.config $(FLOW_DIR)/full/mdp_top.bit || status=1; \
	$(PYTHON) scripts/hierarchy_report.py $(FLOW_DIR)/full/seed$(COMMITTED_SEED)/placement.tsv \
	  --source "seed $(COMMITTED_SEED) of the routed full image" \
	  --out $(RELEASE_DIR)/hierarchy.rst --tsv $(RELEASE_DIR)/hierarchy.tsv \
	  $(if $(HIERARCHY_BASELINE),--baseline $(HIERARCHY_BASELINE)) || status=1; \
	$(PYTHON) scripts/release_summary.py summary --lpf $(LPF) --committed $(COMMITTED_SEED) \
	  --seeds $(foreach seed,$(SEEDS),$(FLOW_DIR)/full/seed$(seed)) \
	  --crossings $(FLOW_DIR)/full/crossings.rst --hierarchy $(RELEASE_DIR)/hierarchy.rst \
	  --long $(RELEASE_DIR)/long/runs/summary.json --coverage $(RELEASE_DIR)/coverage/runs_cov/coverage.txt \
	  --smoke $(NETLIST_BUILD)/smoke/runs/summary.json --four-state $(RELEASE_DIR)/four_state.log \
	  --bitstream $(FLOW_DIR)/full/mdp_top.bit --growth $(GROWTH_DIR)/growth.txt \
	  --frozen $(RELEASE_DIR)/frozen.txt --regress $(REGRESS_DIR)/summary.json \
	  --member $(RELEASE_DIR)/long/runs/member.json --model $(RELEASE_DIR)/model/summary.txt \
	  --out $(RELEASE_DIR)/summary.rst > /dev/null || status=1; \
	test $$status = 0 && echo "release: every check passed, summary in $(RELEASE_DIR)/summary.rst" || \
	  echo "release: FAILED, the reasons are listed in $(RELEASE_DIR)/summary.rst"; \
	exit $$status

flow-check-tree:
	@test -z "$(SLANG_OPTIONS)" || { echo "release: SLANG_OPTIONS must be empty"; exit 1; }
	@test -z "$$(git status --porcelain)" || \
	  { echo "release: the work tree differs from its commit"; git status --short; exit 1; }
	mkdir -p $(RELEASE_DIR)
	$(PYTHON) scripts/check_frozen.py --base $(GROWTH_COMMIT) --out $(RELEASE_DIR)/frozen.txt

release: flow-check-tree
	+status=0; \
	$(SUBMAKE) -k -j$(RELEASE_SLOTS) $(RELEASE_STAGES) || status=1; \
	$(SUBMAKE) flow-release-summary || status=1; \
	exit $$status
