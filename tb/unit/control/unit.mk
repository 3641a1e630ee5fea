# USB bridge and register bus unit test

CONTROL_BUILD ?= build/control/unit
CONTROL_UNIT  := tb/unit/control
CONTROL_TIMEOUT ?= 300

CONTROL_SOURCES := rtl/pkg/engine_pkg.sv \
	$(addprefix rtl/lib/,reset_sync.sv sync_level.sv sync_handshake.sv ram_block.sv ram_distributed.sv async_fifo.sv) \
	rtl/ecp5/sdram_io.sv rtl/ecp5/input_delay.sv rtl/ecp5/usb_io.sv $(wildcard rtl/trace/*.sv) $(wildcard rtl/control/*.sv) \
	tb/cells/ecp5_cells.sv tb/models/sdram_model.sv tb/models/usb_chip_model.sv $(CONTROL_UNIT)/diag_receiver_model.sv $(CONTROL_UNIT)/control_tb.sv

CONTROL_VERILATOR_FLAGS := --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	--timescale 1ps/1ps -Irtl/pkg -Itb/models

.PHONY: unit-control unit-control-rate unit-control-trace-init

$(CONTROL_BUILD)/obj/Vcontrol_tb: $(CONTROL_SOURCES) tb/models/chip_rules.svh $(CONTROL_UNIT)/unit.mk
	@echo "unit-control: building control_tb"
	@mkdir -p $(CONTROL_BUILD)
	@verilator $(CONTROL_VERILATOR_FLAGS) --top-module control_tb -Mdir $(CONTROL_BUILD)/obj $(CONTROL_SOURCES) \
	  > $(CONTROL_BUILD)/build.log 2>&1 || { cat $(CONTROL_BUILD)/build.log; exit 1; }

# Run the test and pass only on its own count line with no failure
unit-control: $(CONTROL_BUILD)/obj/Vcontrol_tb
	@echo "unit-control: running control_tb"
	@timeout $(CONTROL_TIMEOUT) $< +verilator+quiet > $(CONTROL_BUILD)/run.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$$' $(CONTROL_BUILD)/run.log; \
	  grep -m 5 'ERROR' $(CONTROL_BUILD)/run.log; \
	  [ $$status -eq 0 ] && grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(CONTROL_BUILD)/run.log | tail -n 1 | grep -q ' 0 failed$$' \
	  || { echo "unit-control: failed (exit $$status)"; exit 1; }

# Readout rate with usb_txe_n held low
unit-control-rate: $(CONTROL_BUILD)/obj/Vcontrol_tb
	@echo "unit-control-rate: running control_tb +write_rate"
	@timeout $(CONTROL_TIMEOUT) $< +verilator+quiet +write_rate > $(CONTROL_BUILD)/rate.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) |^readout |^[0-9]+ passed, [0-9]+ failed$$' $(CONTROL_BUILD)/rate.log; \
	  [ $$status -eq 0 ] && grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(CONTROL_BUILD)/rate.log | tail -n 1 | grep -q ' 0 failed$$' \
	  || { echo "unit-control-rate: failed (exit $$status)"; exit 1; }

# Trace registers before the SDRAM is initialised, a known miss of the RTL,
# kept out of make unit
unit-control-trace-init: $(CONTROL_BUILD)/obj/Vcontrol_tb
	@echo "unit-control-trace-init: running control_tb +trace_before_initialisation"
	@timeout $(CONTROL_TIMEOUT) $< +verilator+quiet +trace_before_initialisation > $(CONTROL_BUILD)/trace_init.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$$' $(CONTROL_BUILD)/trace_init.log; \
	  [ $$status -eq 0 ] && grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(CONTROL_BUILD)/trace_init.log | tail -n 1 | grep -q ' 0 failed$$' \
	  || { echo "unit-control-trace-init: failed (exit $$status)"; exit 1; }

# Register bus diagnostic reads against stand-in receivers
DIAG_READ_SOURCES := rtl/pkg/engine_pkg.sv rtl/control/register_bus.sv $(CONTROL_UNIT)/diag_receiver_model.sv \
	$(CONTROL_UNIT)/diag_read_tb.sv

.PHONY: unit-control-diag

$(CONTROL_BUILD)/diag/Vdiag_read_tb: $(DIAG_READ_SOURCES) $(CONTROL_UNIT)/unit.mk
	@echo "unit-control-diag: building diag_read_tb"
	@mkdir -p $(CONTROL_BUILD)/diag
	@verilator $(CONTROL_VERILATOR_FLAGS) -Itb/unit/common --top-module diag_read_tb -Mdir $(CONTROL_BUILD)/diag \
	  $(DIAG_READ_SOURCES) > $(CONTROL_BUILD)/diag_build.log 2>&1 || { cat $(CONTROL_BUILD)/diag_build.log; exit 1; }

unit-control-diag: $(CONTROL_BUILD)/diag/Vdiag_read_tb
	@echo "unit-control-diag: running diag_read_tb"
	@timeout $(CONTROL_TIMEOUT) $< +verilator+quiet > $(CONTROL_BUILD)/diag_run.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$$' $(CONTROL_BUILD)/diag_run.log; \
	  [ $$status -eq 0 ] && grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(CONTROL_BUILD)/diag_run.log | tail -n 1 | grep -q ' 0 failed$$' \
	  || { echo "unit-control-diag: failed (exit $$status)"; exit 1; }
