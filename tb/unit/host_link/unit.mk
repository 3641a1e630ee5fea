# Host link unit tests

HOST_LINK_BUILD := build/link2/unit
HOST_LINK_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ps/1ps \
                   -Itb/unit/common
HOST_LINK_COMMON := rtl/pkg/engine_pkg.sv rtl/link/host_link_crc.sv $(wildcard rtl/lib/*.sv) \
                    tb/unit/host_link/ecp5_stand_ins.sv

.PHONY: unit-host-link unit-host-link-rx unit-host-link-tx unit-host-link-tx-seeds unit-host-link-fifo unit-host-link-handshake unit-host-link-handshake-registered unit-host-link-registered-outputs \
        unit-host-link-planted unit-host-link-lint timing-host-link

# The planted faults take longest, so a parallel make starts them first.
unit-host-link: unit-host-link-planted unit-host-link-lint unit-host-link-rx unit-host-link-tx unit-host-link-fifo \
                unit-host-link-handshake unit-host-link-handshake-registered unit-host-link-registered-outputs

# Run a testbench and pass only on its closing tally with no failures.
define host_link_run
	@mkdir -p $(HOST_LINK_BUILD)
	verilator $(HOST_LINK_FLAGS) -Mdir $(HOST_LINK_BUILD)/$(1) --top-module $(1) -o $(1) $(2)
	$(HOST_LINK_BUILD)/$(1)/$(1) 2>&1 | tee $(HOST_LINK_BUILD)/$(1).log
	@tail -n 20 $(HOST_LINK_BUILD)/$(1).log | grep -Eq '^[0-9]+ passed, 0 failed$$' \
	  || { echo "$(1): no clean tally"; exit 1; }
endef

unit-host-link-rx:
	$(call host_link_run,host_link_rx_tb,$(HOST_LINK_COMMON) rtl/link/host_link_rx.sv tb/unit/host_link/host_link_rx_tb.sv)

unit-host-link-tx:
	$(call host_link_run,host_link_tx_tb,$(HOST_LINK_COMMON) rtl/link/host_link_tx.sv tb/unit/host_link/host_link_tx_tb.sv)

# The transmitter test on Verilator seeds 1 to 12, in make full. The seed
# moves the TLP traffic, and with it the clock of a training block at which
# each later step starts.
HOST_LINK_TX_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12

unit-host-link-tx-seeds:
	@mkdir -p $(HOST_LINK_BUILD)
	verilator $(HOST_LINK_FLAGS) -Mdir $(HOST_LINK_BUILD)/host_link_tx_seeds --top-module host_link_tx_tb -o host_link_tx_tb \
	  $(HOST_LINK_COMMON) rtl/link/host_link_tx.sv tb/unit/host_link/host_link_tx_tb.sv
	@failed=""; \
	for seed in $(HOST_LINK_TX_SEEDS); do \
	  log=$(HOST_LINK_BUILD)/host_link_tx_seed$$seed.log; \
	  $(HOST_LINK_BUILD)/host_link_tx_seeds/host_link_tx_tb +verilator+seed+$$seed > $$log 2>&1; \
	  if tail -n 20 $$log | grep -Eq '^[0-9]+ passed, 0 failed$$'; then \
	    echo "host_link_tx_tb seed $$seed: PASS, $$(tail -n 20 $$log | grep -E '^[0-9]+ passed')"; \
	  else \
	    echo "host_link_tx_tb seed $$seed: FAIL, log in $$log"; grep -E 'FAIL|Error' $$log | head -n 5; \
	    failed="$$failed $$seed"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "unit-host-link-tx-seeds: FAIL on seeds$$failed"; exit 1; fi; \
	echo "unit-host-link-tx-seeds: PASS on seeds $(HOST_LINK_TX_SEEDS)"

unit-host-link-fifo:
	$(call host_link_run,async_fifo_tb,$(wildcard rtl/lib/*.sv) tb/unit/host_link/async_fifo_tb.sv)

unit-host-link-handshake:
	$(call host_link_run,sync_handshake_tb,$(wildcard rtl/lib/*.sv) tb/unit/host_link/sync_handshake_tb.sv)

unit-host-link-handshake-registered:
	$(call host_link_run,sync_handshake_registered_tb,$(wildcard rtl/lib/*.sv) tb/unit/host_link/sync_handshake_tb.sv)

unit-host-link-registered-outputs:
	$(call host_link_run,registered_outputs_tb,$(wildcard rtl/lib/*.sv) tb/unit/host_link/registered_outputs_tb.sv)

# Every planted fault must be caught by its test or assertion.
unit-host-link-planted:
	tb/unit/host_link/planted_faults.sh

unit-host-link-lint:
	tb/unit/host_link/lint.sh

# Out of context at 167 MHz on the link clocks and 67 MHz on the core clock,
# a few minutes each, so not part of unit-host-link.
timing-host-link:
	tb/unit/host_link/ooc.sh
