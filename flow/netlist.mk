# Netlist smoke test

FLOW_DIR       ?= build/flow
NETLIST_BUILD  ?= build/netlist
NETLIST_CASES  ?= smoke_a

.PHONY: netlist-smoke netlist-model-check netlist-planted

# block RAM model against a reference array, in every mode the netlist uses
netlist-model-check:
	@mkdir -p $(NETLIST_BUILD)/model_check
	@echo "netlist-model-check: building into $(NETLIST_BUILD)/model_check"
	TMPDIR=/tmp verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -j 2 \
	  --top-module dp16kd_check -Mdir $(NETLIST_BUILD)/model_check/obj \
	  tb/netlist/test/dp16kd_check.sv tb/netlist/dp16kd.sv > $(NETLIST_BUILD)/model_check/build.log 2>&1 \
	  || { grep "%Error" $(NETLIST_BUILD)/model_check/build.log | head -20; echo "0 passed, 1 failed"; exit 1; }
	timeout 600 $(NETLIST_BUILD)/model_check/obj/Vdp16kd_check > $(NETLIST_BUILD)/model_check/run.log 2>&1; \
	  grep -v "^-" $(NETLIST_BUILD)/model_check/run.log; grep -q "^PASS dp16kd_check" $(NETLIST_BUILD)/model_check/run.log

# top-level testbench on the synthesized netlist, PASS or fail
netlist-smoke: netlist-model-check $(FLOW_DIR)/synth/fetch_engine.json
	python3 scripts/netlist_sim.py --json $(FLOW_DIR)/synth/fetch_engine.json --build-dir $(NETLIST_BUILD) $(NETLIST_CASES)

# faults planted in copies of the netlist, each of which must fail the smoke test
NETLIST_PLANTED_AFTER ?= netlist-smoke

netlist-planted: $(NETLIST_PLANTED_AFTER)
	python3 scripts/netlist_plant.py --json $(FLOW_DIR)/synth/fetch_engine.json --work $(NETLIST_BUILD)_planted \
	  --good-build $(NETLIST_BUILD)
