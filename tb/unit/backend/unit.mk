# Back-end unit tests

BACKEND_BUILD := build/backend/unit
BACKEND_UNIT  := tb/unit/backend
BACKEND_TESTS := backend_link_tx drain_arbiter credit_rx backend_replay

BACKEND_LIB   := $(addprefix rtl/lib/,sync_level.sv sync_handshake.sv reset_sync.sv ram_block.sv ram_distributed.sv async_fifo.sv)
BACKEND_CELLS := rtl/ecp5/lvds_tx_lane.sv tb/cells/ecp5_cells.sv

VERILATOR ?= verilator
BACKEND_VERILATOR_FLAGS := --binary --timing -j 2 -Wall -Wno-fatal -Wno-DECLFILENAME \
	-Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --timescale 1ns/1ps -Irtl/pkg -Itb/unit/common -Itb/models -I$(BACKEND_UNIT)
BACKEND_INCLUDES := tb/unit/common/unit_harness.svh $(BACKEND_UNIT)/drain_bench.svh tb/models/edge_jitter.svh

.PHONY: unit-backend
unit-backend: $(addprefix $(BACKEND_BUILD)/,$(addsuffix .log,$(BACKEND_TESTS)))
	@failed=""; for test in $(BACKEND_TESTS); do \
	  tail -n 1 $(BACKEND_BUILD)/$$test.log | grep -q ' 0 failed$$' || { echo "unit-backend: $$test failed"; failed="$$failed $$test"; }; \
	done; \
	if [ -n "$$failed" ]; then exit 1; fi
	@echo "unit-backend: all tests passed"

# Build one testbench into its own folder
define backend_simulation
$(BACKEND_BUILD)/$(1)/simulation: rtl/pkg/engine_pkg.sv $(2) $(BACKEND_LIB) $(3) $(BACKEND_UNIT)/tb_$(1).sv $(BACKEND_INCLUDES) \
		$(BACKEND_UNIT)/unit.mk
	@echo "unit-backend: building $(1)"
	@mkdir -p $$(dir $$@)
	@$(VERILATOR) $(BACKEND_VERILATOR_FLAGS) --Mdir $$(dir $$@) --top-module tb_$(1) -o Vtb_$(1) $$(filter %.sv,$$^) \
		> $$(dir $$@)verilator.log 2>&1 || { cat $$(dir $$@)verilator.log; exit 1; }
	@touch $$@
endef

$(eval $(call backend_simulation,backend_link_tx,rtl/link/backend_link_tx.sv,$(BACKEND_CELLS)))
$(eval $(call backend_simulation,drain_arbiter,rtl/core/drain_arbiter.sv))
# The DELAYF cell model loses every pulse shorter than its delay under
# Verilator, which kills the lane beyond 80 taps, so the credit receiver is
# tested with its own lane stand-in.
$(eval $(call backend_simulation,credit_rx,rtl/link/credit_rx.sv $(BACKEND_UNIT)/credit_lane_model.sv))
# The replay test runs the three back-end units together against the flash
# model, with the top level's clocks and resets and the ECP5 cell models.
$(eval $(call backend_simulation,backend_replay,tb/models/link_crc.sv rtl/link/backend_link_tx.sv rtl/link/credit_rx.sv \
	rtl/core/drain_arbiter.sv rtl/top/clock_reset.sv $(wildcard rtl/ecp5/*.sv) tb/cells/ecp5_cells.sv \
	tb/models/link_deserializer.sv tb/models/flash_model.sv))

# Run a test and keep its log only when it ends with a count line
$(BACKEND_BUILD)/%.log: $(BACKEND_BUILD)/%/simulation
	@echo "unit-backend: running $*"
	@$(dir $<)Vtb_$* +verilator+quiet | grep -v '^- .*Verilog \$$finish' | tee $@.part
	@tail -n 1 $@.part | grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' || { echo "unit-backend: $* ended without a count line"; exit 1; }
	@mv $@.part $@

# Out-of-context timing, a third above each clock. The I/O lanes become
# plain flops here, because an ODDRX2F or IDDRX2F needs a pad that an
# out-of-context run does not have.
BACKEND_TIMING := build/backend/timing
YOSYS          ?= yosys
NEXTPNR        ?= nextpnr-ecp5
BACKEND_SEED   ?= 1

.PHONY: timing-backend
timing-backend: $(BACKEND_TIMING)/backend_link_tx.report $(BACKEND_TIMING)/drain_arbiter.report \
		$(BACKEND_TIMING)/credit_rx.report

$(BACKEND_TIMING)/lanes.sv: $(BACKEND_UNIT)/unit.mk
	@mkdir -p $(dir $@)
	@printf '%s\n' \
	  'module lvds_tx_lane (input logic edge_clock, slow_clock, reset, input logic [3:0] data, output logic pad);' \
	  '  logic [3:0] held;' \
	  '  always_ff @(posedge slow_clock) held <= data;' \
	  '  assign pad = ^held;' \
	  'endmodule' \
	  'module lvds_rx_lane (input logic pad, edge_clock, slow_clock, reset, delay_load, delay_move, delay_increase, output logic [3:0] data);' \
	  '  always_ff @(posedge slow_clock) data <= {data[2:0], pad ^ delay_load ^ delay_move ^ delay_increase};' \
	  'endmodule' > $@

# unit, clocks as name=MHz
define backend_timing
$(BACKEND_TIMING)/$(1).json: rtl/pkg/engine_pkg.sv $(BACKEND_LIB) $(BACKEND_TIMING)/lanes.sv $(2)
	@echo "timing-backend: synthesizing $(1)"
	@TMPDIR=/tmp $(YOSYS) -q -l $(BACKEND_TIMING)/$(1).synth.log -p " \
	  read_slang $$(filter %.sv,$$^) --top $(1); \
	  synth_ecp5 -nowidelut -top $(1) -json $$@; \
	  tee -q -o $(BACKEND_TIMING)/$(1).utilisation stat; \
	  check -assert"

$(BACKEND_TIMING)/$(1).report: $(BACKEND_TIMING)/$(1).json
	@echo "timing-backend: placing and routing $(1) at $(3)"
	@printf 'ctx.addClock("%s", %s)\n' $(subst =, ,$(3)) > $(BACKEND_TIMING)/$(1).clocks.py
	@$(NEXTPNR) --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed $(BACKEND_SEED) \
	  --json $$< --pre-pack $(BACKEND_TIMING)/$(1).clocks.py --report $(BACKEND_TIMING)/$(1).timing.json \
	  --log $(BACKEND_TIMING)/$(1).pnr.log --threads 2 > /dev/null 2>&1 \
	  || { tail -n 20 $(BACKEND_TIMING)/$(1).pnr.log; exit 1; }
	@grep -E "Max frequency for clock" $(BACKEND_TIMING)/$(1).pnr.log | tail -n $(words $(filter %_clk,$(3))) > $$@
	@grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW):" $(BACKEND_TIMING)/$(1).pnr.log >> $$@
	@cat $$@
endef

$(eval $(call backend_timing,backend_link_tx,rtl/link/backend_link_tx.sv,tx_clk 167 core_clk 67))
$(eval $(call backend_timing,drain_arbiter,rtl/core/drain_arbiter.sv,core_clk 67))
$(eval $(call backend_timing,credit_rx,rtl/link/credit_rx.sv,credit_clk 167 core_clk 67))

# The replay test against the reference back end must pass, and fail with each
# fault planted in the reference, so its checks are seen to catch them.
BACKEND_PLANTS := plant_newest_first plant_timer_runs_unlocked plant_credit_on_replay plant_no_training \
	plant_early_release plant_no_restart_resend

$(BACKEND_BUILD)/reference/simulation: rtl/pkg/engine_pkg.sv tb/models/link_crc.sv $(BACKEND_LIB) rtl/top/clock_reset.sv \
		$(wildcard rtl/ecp5/*.sv) tb/cells/ecp5_cells.sv tb/models/link_deserializer.sv tb/models/flash_model.sv \
		$(BACKEND_UNIT)/reference_backend.sv $(BACKEND_UNIT)/tb_backend_replay.sv $(BACKEND_INCLUDES) $(BACKEND_UNIT)/unit.mk
	@echo "unit-backend: building the replay test against the reference back end"
	@mkdir -p $(dir $@)
	@$(VERILATOR) $(BACKEND_VERILATOR_FLAGS) -DREFERENCE_BACKEND --Mdir $(dir $@) --top-module tb_backend_replay \
		-o Vtb_backend_replay $(filter %.sv,$^) > $(dir $@)verilator.log 2>&1 || { cat $(dir $@)verilator.log; exit 1; }
	@touch $@

.PHONY: unit-backend-reference
unit-backend-reference: $(BACKEND_BUILD)/reference/simulation
	@echo "unit-backend: replay test against the reference back end"
	@timeout 600 $(dir $<)Vtb_backend_replay +verilator+quiet > $(dir $<)clean.log 2>&1; \
	  grep -Eq '^[0-9]+ passed, 0 failed$$' $(dir $<)clean.log || { cat $(dir $<)clean.log; echo "unit-backend: the reference back end failed"; exit 1; }
	@for plant in $(BACKEND_PLANTS); do \
	  timeout 600 $(dir $<)Vtb_backend_replay +verilator+quiet +$$plant > $(dir $<)$$plant.log 2>&1; \
	  if grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(dir $<)$$plant.log; then \
	    echo "unit-backend: $$plant caught by: $$(grep -m1 '^FAIL' $(dir $<)$$plant.log | cut -c6-)"; \
	  else echo "unit-backend: $$plant was not caught"; exit 1; fi; \
	done
	@echo "unit-backend: the reference back end passes and every planted fault is caught"
