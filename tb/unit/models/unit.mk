# Model self-tests
#
# Include from the top-level Makefile, or run alone from the repository root:
#   make -f tb/unit/models/unit.mk unit-models

MODELS_BUILD ?= build/tba/unit
MODELS_VERILATOR ?= verilator --binary --timing -j 2
MODELS_TIMEOUT ?= 300

MODELS_CRC := tb/models/link_crc.sv
MODELS_DESERIALIZER := tb/models/link_deserializer.sv
MODELS_CELLS := tb/cells/ecp5_cells.sv

MODELS_TESTS := cells_test bridge_loop_test flash_loop_test sdram_model_test usb_chip_model_test sdram_model_icarus

cells_test_SOURCES := $(MODELS_CELLS) tb/unit/models/cells_test.sv
bridge_loop_test_SOURCES := $(MODELS_CRC) $(MODELS_DESERIALIZER) tb/models/bridge_model.sv tb/unit/models/bridge_loop_test.sv
flash_loop_test_SOURCES := $(MODELS_CRC) $(MODELS_DESERIALIZER) tb/models/flash_model.sv tb/unit/models/flash_loop_test.sv
sdram_model_test_SOURCES := tb/models/sdram_model.sv tb/unit/models/sdram_model_test.sv
usb_chip_model_test_SOURCES := tb/models/usb_chip_model.sv tb/unit/models/usb_chip_model_test.sv
sdram_model_icarus_SOURCES := $(sdram_model_test_SOURCES)

# The SDRAM and USB models build with the top-level testbench's warning set
sdram_model_test_FLAGS := -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
usb_chip_model_test_FLAGS := -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY

.PHONY: unit-models unit-models-icarus

.SECONDEXPANSION:

# The SDRAM self-test again under Icarus, where X and Z reach the pins
$(MODELS_BUILD)/sdram_model_icarus/run: $(sdram_model_icarus_SOURCES) tb/models/chip_rules.svh
	@echo "unit-models: building sdram_model_icarus"
	@mkdir -p $(MODELS_BUILD)/sdram_model_icarus
	iverilog -g2012 -Itb/models -s sdram_model_test -o $(MODELS_BUILD)/sdram_model_icarus/test.vvp $(sdram_model_icarus_SOURCES) \
	  > $(MODELS_BUILD)/sdram_model_icarus/build.log 2>&1 || { cat $(MODELS_BUILD)/sdram_model_icarus/build.log; exit 1; }
	@printf '#!/bin/sh\nexec vvp -n %s\n' $(abspath $(MODELS_BUILD)/sdram_model_icarus/test.vvp) > $@
	@chmod +x $@

# Build each test
$(MODELS_BUILD)/%/run: $$(%_SOURCES) tb/unit/common/unit_harness.svh tb/models/chip_rules.svh tb/models/edge_jitter.svh
	@echo "unit-models: building $*"
	@mkdir -p $(MODELS_BUILD)/$*
	$(MODELS_VERILATOR) -Itb/unit/common -Itb/models $($*_FLAGS) --top-module $* -Mdir $(MODELS_BUILD)/$* -o run $($*_SOURCES) > $(MODELS_BUILD)/$*/build.log 2>&1 \
	  || { cat $(MODELS_BUILD)/$*/build.log; exit 1; }

# Run every test and count the checks; a test that cannot build or run, or
# ends without its summary line, counts as failed.
unit-models: $(foreach test,$(MODELS_TESTS),$(MODELS_BUILD)/$(test)/run)
	@passed=0; failed=0; \
	for test in $(MODELS_TESTS); do \
	  echo "unit-models: running $$test"; \
	  timeout $(MODELS_TIMEOUT) $(MODELS_BUILD)/$$test/run > $(MODELS_BUILD)/$$test/run.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL|SKIP) ' $(MODELS_BUILD)/$$test/run.log; \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(MODELS_BUILD)/$$test/run.log | tail -1); \
	  if [ $$status -ne 0 ] || [ -z "$$summary" ]; then \
	    echo "FAIL $$test did not finish (exit $$status)"; failed=$$((failed + 1)); \
	  else \
	    passed=$$((passed + $$(echo $$summary | cut -d' ' -f1))); \
	    failed=$$((failed + $$(echo $$summary | cut -d' ' -f3))); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Run the cell self-test in four-state simulation
unit-models-icarus:
	@echo "unit-models: cells_test under Icarus"
	@mkdir -p $(MODELS_BUILD)/icarus
	iverilog -g2012 -Itb/unit/common -o $(MODELS_BUILD)/icarus/cells_test.vvp $(cells_test_SOURCES)
	@timeout $(MODELS_TIMEOUT) vvp -n $(MODELS_BUILD)/icarus/cells_test.vvp > $(MODELS_BUILD)/icarus/run.log 2>&1; \
	status=$$?; cat $(MODELS_BUILD)/icarus/run.log; \
	grep -qE '^[0-9]+ passed, 0 failed$$' $(MODELS_BUILD)/icarus/run.log && [ $$status -eq 0 ]
