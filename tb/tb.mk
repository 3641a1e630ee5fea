# Testbench targets

PYTHON    ?= python3
TB_BUILD  ?= build/tb
TB_JOBS   ?= 10
TB_BUILD_JOBS ?= 8
TB_STOP_ON_FAIL ?= 0
# cases that test-ci runs before all others, and 1 to run on the testbench
# that test-ci-build made instead of building it
TB_FIRST ?=
TB_NO_BUILD ?= 0
UNIT_SEEDS ?= 1 2 3

# compiler cache of the testbench builds, which the planted copies share
export CCACHE_DIR ?= $(CURDIR)/build/ccache

TB_RTL_SOURCES := rtl/pkg/engine_pkg.sv \
               $(filter-out rtl/pkg/engine_pkg.sv,$(wildcard rtl/pkg/*.sv)) \
               $(wildcard rtl/lib/*.sv rtl/ecp5/*.sv rtl/link/*.sv rtl/core/*.sv rtl/trace/*.sv rtl/control/*.sv rtl/top/*.sv)

HOST_UNIT_SOURCES := tb/models/scoreboard_pkg.sv tb/models/host_memory.sv tb/models/scoreboard.sv \
                     tb/unit/host/host_unit_tb.sv

.PHONY: tb-build test-ci-build test-ci test-full test-unit-host fourstate reset-probe-faults diag-planted

tb-build:
	$(PYTHON) tb/run_tests.py --build-dir $(TB_BUILD) --build-only

# every testbench that the CI list runs on, built and not run
test-ci-build:
	$(PYTHON) tb/run_tests.py --build-dir $(TB_BUILD) --build-jobs $(TB_BUILD_JOBS) --build-only --list tests/ci.list

test-ci:
	$(PYTHON) tb/run_tests.py --build-dir $(TB_BUILD) --jobs $(TB_JOBS) --build-jobs $(TB_BUILD_JOBS) \
	  $(if $(filter 1,$(TB_STOP_ON_FAIL)),--stop-on-fail) $(if $(filter 1,$(TB_NO_BUILD)),--no-build) \
	  $(addprefix --first ,$(TB_FIRST)) --list tests/ci.list

test-full:
	$(PYTHON) tb/run_tests.py --build-dir $(TB_BUILD) --jobs $(TB_JOBS) --timeout 21600 --list tests/full.list

# planted faults that the domain-reset checks must catch, outside CI
reset-probe-faults:
	python3 tb/reset_probe_faults.py

# planted faults that the link diagnostics checks must catch, outside CI
DIAG_PLANT_JOBS ?= 2

diag-planted:
	PLANT_JOBS=$(DIAG_PLANT_JOBS) tb/diag_planted_faults.sh

# host memory model and scoreboard alone, against a reference walker
test-unit-host:
	mkdir -p $(TB_BUILD)/unit_host
	TMPDIR=/tmp verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module host_unit_tb -Mdir $(TB_BUILD)/unit_host/obj $(HOST_UNIT_SOURCES) > $(TB_BUILD)/unit_host/build.log 2>&1 \
	  || { tail -20 $(TB_BUILD)/unit_host/build.log; exit 1; }
	for seed in $(UNIT_SEEDS); do \
	  echo "host unit test, seed $$seed"; \
	  timeout 600 $(TB_BUILD)/unit_host/obj/Vhost_unit_tb +seed=$$seed > $(TB_BUILD)/unit_host/seed_$$seed.log 2>&1; \
	  grep -v "^-" $(TB_BUILD)/unit_host/seed_$$seed.log | grep "^FAIL\|passed," ; \
	  grep -q "^[0-9]* passed, 0 failed$$" $(TB_BUILD)/unit_host/seed_$$seed.log || exit 1; \
	done

# Icarus run of the top level: reset, link training, no X or Z on any output
FOURSTATE_BUILD ?= build/fourstate

fourstate:
	mkdir -p $(FOURSTATE_BUILD)
	iverilog -g2012 -s fourstate_tb -o $(FOURSTATE_BUILD)/fourstate.vvp \
	  $(TB_RTL_SOURCES) tb/cells/ecp5_cells.sv tb/fourstate/training_driver.sv tb/fourstate/fourstate_tb.sv \
	  > $(FOURSTATE_BUILD)/build.log 2>&1 || { cat $(FOURSTATE_BUILD)/build.log; echo "0 passed, 1 failed"; exit 1; }
	timeout 1800 vvp -n $(FOURSTATE_BUILD)/fourstate.vvp > $(FOURSTATE_BUILD)/run.log 2>&1; \
	  tail -12 $(FOURSTATE_BUILD)/run.log; grep -q "^PASS fourstate" $(FOURSTATE_BUILD)/run.log
	@! grep -m 5 -A1 "^ERROR: " $(FOURSTATE_BUILD)/run.log || { echo "fourstate: an RTL check failed during the run"; exit 1; }
