# ruvuma-nvme host-write fetch engine

SHELL       := /bin/bash
RTL_SOURCES := rtl/pkg/engine_pkg.sv $(sort $(filter-out rtl/pkg/%,$(wildcard rtl/*/*.sv)))
export TMPDIR := /tmp

.PHONY: all ci full lint unit planted planted-record-first planted-equiv module-luts module-luts-plant pins-check budget-check doc-check \
        budget-routed routed-checks coverage margin-check margin-check-plant ooc-release reorder-proof

all: ci

include flow/flow.mk
include flow/cdc.mk
include flow/netlist.mk
include model/model.mk
include tb/tb.mk
include tb/unit/host_link/unit.mk
include tb/unit/backend/unit.mk
include tb/unit/context/unit.mk
include tb/unit/tagloop/unit.mk
include tb/unit/models/unit.mk
include tb/unit/trace/unit.mk
include tb/unit/control/unit.mk

# lint
lint:
	scripts/lint.sh build/lint $(RTL_SOURCES)

# Checks that planted bugs use, run under a lock and stamped with the content
# they passed on. make planted takes such a stamp instead of running the
# check again, and a stamped check is not run again on the same content.
STAMPED_CHECKS   := test-ci pins-check unit-backend unit-context unit-tagloop unit-trace unit-control unit-control-diag
STAMPED_SETTINGS := $(strip $(filter-out TB_JOBS=% TB_BUILD_JOBS=% TB_STOP_ON_FAIL=% TB_FIRST=% TB_NO_BUILD=% PLANTED_%,$(MAKEOVERRIDES)))

.PHONY: $(addprefix stamped-,$(STAMPED_CHECKS))
$(addprefix stamped-,$(STAMPED_CHECKS)): stamped-%:
	+@scripts/check_stamp.py $* --settings "$(STAMPED_SETTINGS)" -- $(MAKE) --no-print-directory $*

# Build the binaries that other targets share before the stamped run, so that
# its own make finds them made and two makes never write one folder.
stamped-unit-control: $(CONTROL_BUILD)/obj/Vcontrol_tb
stamped-unit-control-diag: $(CONTROL_BUILD)/diag/Vdiag_read_tb

# pin plan and constraints against their generator and rules
pins-check:
	python3 flow/pinplan.py --check

# timing budget tables against their generator
budget-check:
	python3 scripts/budget.py --check doc/timing_budgets.rst

# interface document against the specification, top level and pin plan, with its planted faults
doc-check:
	python3 scripts/doc_check.py --plant

# SDRAM and USB budgets against the routed design of one seed
BUDGET_SEED_DIR ?= build/flow/seed$(SEED)
BUDGET_DIR      ?= build/budget/routed

budget-routed:
	@if [ ! -f $(BUDGET_SEED_DIR)/routed.json ]; then \
	  echo "budget-routed: FAIL, no $(BUDGET_SEED_DIR)/routed.json"; exit 1; fi
	@mkdir -p $(BUDGET_DIR) && rm -f $(BUDGET_DIR)/delays.json
	BUDGET_DELAYS=$(BUDGET_DIR)/delays.json \
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(BUDGET_SEED_DIR)/routed.json \
	  --no-pack --no-place --no-route --run scripts/budget_routed_delays.py -q -l $(BUDGET_DIR)/delays.log
	scripts/budget_routed.py --routed $(BUDGET_SEED_DIR)/routed.json --delays $(BUDGET_DIR)/delays.json \
	  --lpf constraints/fetch_engine.lpf --summary $(BUDGET_DIR)/summary.json --plant

# routed crossing delays and I/O budgets on every place-and-route seed
routed-checks:
	@failed=""; \
	for seed in $(SEED) $(OTHER_SEEDS); do \
	  echo "routed-checks: seed $$seed"; \
	  $(MAKE) --no-print-directory cdc-routed SEED=$$seed CDC_DIR=build/cdc/routed$$seed || failed="$$failed cdc-routed:$$seed"; \
	  $(MAKE) --no-print-directory budget-routed SEED=$$seed BUDGET_DIR=build/budget/routed$$seed || failed="$$failed budget-routed:$$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "routed-checks: FAIL,$$failed"; exit 1; fi; \
	echo "routed-checks: PASS on seeds $(SEED) $(OTHER_SEEDS)"

# unit tests, longest first
unit: unit-host-link unit-models stamped-unit-context stamped-unit-backend stamped-unit-tagloop stamped-unit-control \
      stamped-unit-trace unit-control-rate unit-control-trace-init stamped-unit-control-diag

# planted bugs, all rows at once with six cases each unless limited
PLANTED_JOBS      ?=
PLANTED_CASE_JOBS ?= 6
PLANTED_TIMEOUT   ?= 3000

planted:
	scripts/plant_bugs.py run --work build/planted $(if $(PLANTED_JOBS),--jobs $(PLANTED_JOBS)) \
	  --case-jobs $(PLANTED_CASE_JOBS) --timeout $(PLANTED_TIMEOUT)

# the same run, writing the case that caught each test-ci row into
# tests/planted_first_cases.tsv, outside CI
planted-record-first:
	scripts/plant_bugs.py run --work build/planted $(if $(PLANTED_JOBS),--jobs $(PLANTED_JOBS)) \
	  --case-jobs $(PLANTED_CASE_JOBS) --timeout $(PLANTED_TIMEOUT) --record-first

# equivalence proofs of the planted bugs noted equivalent, outside CI
planted-equiv:
	scripts/equiv_planted.py --work build/planted_equiv

# cell counts of the command-path modules synthesized alone, with the walker
# unit's growth bar, outside CI
module-luts:
	scripts/module_luts.py --output build/module_luts

# growth bar judged on planted counts, without synthesis
module-luts-plant:
	scripts/module_luts.py --plant

# every clock's margin above its target on the four place-and-route seeds
margin-check:
	python3 flow/margin_check.py $(foreach seed,$(SEED) $(OTHER_SEEDS),$(FLOW_DIR)/seed$(seed))

# margin check on written seed folders, with its planted misses
margin-check-plant:
	python3 flow/margin_check.py --plant

# induction proof of the reorder's early finish owner flag, with its planted faults
reorder-proof:
	scripts/reorder_proof.sh --plant

# port engine and host link units out of context on three seeds, a third
# above their clocks
ooc-release:
	flow/ooc_release.sh

# line coverage of the RTL by the top-level testbench
coverage:
	scripts/coverage.py --list tests/ci.list

# The CI test command. Its stages are independent, and a parallel make
# starts them in this order, so the longest come first. stamped-test-ci comes
# last because it waits for the run of the CI list that make planted starts,
# and it would hold a job slot of make meanwhile.
ci: planted synth pack unit cdc lint stamped-pins-check budget-check doc-check margin-check-plant module-luts-plant \
    stamped-test-ci

# Full-size runs, outside CI. Every stage runs to its end with its log in
# build/full, the stages that read the netlist wait for its synthesis, the
# routed checks wait for the place and route, and the summary fails on any
# stage that failed or did not run. Each stage is a make of its own, so no two
# stages may build the same file at once. The planted-fault stages work in
# copies of their own and come last, so that the long stages start first.
FULL_DIR    ?= build/full
FULL_STAGES := synth test-full coverage pnr-seeds margin-check routed-checks mtbf-seeds bitstream fourstate \
               netlist-smoke netlist-planted module-luts reset-probe-faults unit-tagloop-planted context-sgl-planted \
               diag-planted ooc-release unit-host-link-tx-seeds reorder-proof

full:
	@mkdir -p $(FULL_DIR) && rm -f $(FULL_DIR)/*.status $(FULL_DIR)/summary.txt
	@echo "full: $(FULL_STAGES), logs in $(FULL_DIR)"
	-@$(MAKE) --no-print-directory -k -j8 $(addprefix full-stage-,$(FULL_STAGES)) NETLIST_CASES="smoke_a smoke_both" \
	  NETLIST_PLANTED_AFTER=
	python3 scripts/full_summary.py --dir $(FULL_DIR) --seeds "$(SEED) $(OTHER_SEEDS)" $(FULL_STAGES)

full-stage-%:
	@echo "full: $* started at $$(date -u +%H:%M:%S)"
	@status=0; $(MAKE) --no-print-directory $* > $(FULL_DIR)/$*.log 2>&1 || status=$$?; \
	echo $$status > $(FULL_DIR)/$*.status; \
	echo "full: $* $$([ $$status -eq 0 ] && echo PASS || echo FAIL) at $$(date -u +%H:%M:%S)"; exit $$status

full-stage-pnr-seeds full-stage-netlist-smoke: full-stage-synth
full-stage-margin-check full-stage-routed-checks full-stage-mtbf-seeds full-stage-bitstream: full-stage-pnr-seeds

# The netlist faults reuse the smoke test's build, so they wait for its stage
# and do not run it again.
full-stage-netlist-planted: full-stage-netlist-smoke
