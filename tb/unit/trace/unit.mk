# Trace subsystem unit test

TRACE_BUILD ?= build/trace/unit
TRACE_UNIT  := tb/unit/trace
TRACE_TIMEOUT ?= 300

TRACE_SOURCES := rtl/pkg/engine_pkg.sv \
	$(addprefix rtl/lib/,reset_sync.sv sync_level.sv sync_handshake.sv ram_block.sv ram_distributed.sv async_fifo.sv) \
	rtl/ecp5/sdram_io.sv $(wildcard rtl/trace/*.sv) tb/cells/ecp5_cells.sv tb/models/sdram_model.sv \
	$(TRACE_UNIT)/trace_tb.sv

TRACE_VERILATOR_FLAGS := --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	--timescale 1ps/1ps -Irtl/pkg -Itb/models

.PHONY: unit-trace

$(TRACE_BUILD)/obj/Vtrace_tb: $(TRACE_SOURCES) tb/models/chip_rules.svh $(TRACE_UNIT)/unit.mk
	@echo "unit-trace: building trace_tb"
	@mkdir -p $(TRACE_BUILD)
	@verilator $(TRACE_VERILATOR_FLAGS) --top-module trace_tb -Mdir $(TRACE_BUILD)/obj $(TRACE_SOURCES) \
	  > $(TRACE_BUILD)/build.log 2>&1 || { cat $(TRACE_BUILD)/build.log; exit 1; }

# Run the test and pass only on its own count line with no failure
unit-trace: $(TRACE_BUILD)/obj/Vtrace_tb
	@echo "unit-trace: running trace_tb"
	@timeout $(TRACE_TIMEOUT) $< +verilator+quiet > $(TRACE_BUILD)/run.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$$' $(TRACE_BUILD)/run.log; \
	  grep -m 5 'sdram ERROR' $(TRACE_BUILD)/run.log; \
	  [ $$status -eq 0 ] && grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TRACE_BUILD)/run.log | tail -n 1 | grep -q ' 0 failed$$' \
	  || { echo "unit-trace: failed (exit $$status)"; exit 1; }
