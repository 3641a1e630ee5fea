# Clock-domain crossing targets

CDC_DIR      ?= build/cdc
CDC_SEED_DIR ?= build/flow/seed$(or $(SEED),1)
RTL_SOURCES  ?= rtl/pkg/engine_pkg.sv $(sort $(filter-out rtl/pkg/%,$(wildcard rtl/*/*.sv)))

.PHONY: cdc cdc-routed mtbf mtbf-seeds

# The netlist is rebuilt on every run, because it takes seconds and build/
# outlives checkouts.
cdc:
	flow/cdc_netlist.sh $(CDC_DIR)/netlist.json $(RTL_SOURCES)
	@scripts/cdc_check.py structural $(CDC_DIR)/netlist.json --out $(CDC_DIR) --doc doc/clocking.rst \
	  || { echo "cdc: FAIL, the structural check fails on the unplanted design, so no planted fault was run"; exit 1; }
	@scripts/cdc_check.py planted --work $(CDC_DIR)/planted --out $(CDC_DIR) --doc doc/clocking.rst \
	  $(RTL_SOURCES) || { echo "cdc: FAIL"; exit 1; }

# routed delays of every crossing from the committed seed
cdc-routed:
	flow/cdc_netlist.sh $(CDC_DIR)/netlist.json $(RTL_SOURCES)
	-scripts/cdc_check.py structural $(CDC_DIR)/netlist.json --out $(CDC_DIR)
	@for file in routed.json report.json; do \
	  if [ ! -f $(CDC_SEED_DIR)/$$file ]; then echo "cdc-routed: FAIL, no $(CDC_SEED_DIR)/$$file"; exit 1; fi; \
	done
	CDC_CROSSINGS=$(CDC_DIR)/crossings.json CDC_DELAYS=$(CDC_DIR)/delays.json \
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(CDC_SEED_DIR)/routed.json \
	  --lpf constraints/fetch_engine.lpf --no-pack --no-place --no-route \
	  --run scripts/cdc_delays.py -q -l $(CDC_DIR)/delays.log
	scripts/cdc_check.py routed --crossings $(CDC_DIR)/crossings.json --delays $(CDC_DIR)/delays.json \
	  --report $(CDC_SEED_DIR)/report.json --routed $(CDC_SEED_DIR)/routed.json --out $(CDC_DIR) --plant

# MTBF of every synchronizer class from one routed seed, then the planted
# faults, which must each fail
mtbf:
	flow/cdc_netlist.sh $(CDC_DIR)/netlist.json $(RTL_SOURCES)
	-scripts/cdc_check.py structural $(CDC_DIR)/netlist.json --out $(CDC_DIR)
	@for file in routed.json report.json; do \
	  if [ ! -f $(CDC_SEED_DIR)/$$file ]; then echo "mtbf: FAIL, no $(CDC_SEED_DIR)/$$file"; exit 1; fi; \
	done
	@rm -f $(CDC_DIR)/sync_delays.json
	-SYNC_DELAYS=$(CDC_DIR)/sync_delays.json SYNC_REPORT=$(CDC_SEED_DIR)/report.json \
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(CDC_SEED_DIR)/routed.json \
	  --lpf constraints/fetch_engine.lpf --no-pack --no-place --no-route \
	  --run scripts/sync_slack.py -q -l $(CDC_DIR)/sync_delays.log
	@status=0; \
	scripts/mtbf.py --crossings $(CDC_DIR)/crossings.json --delays $(CDC_DIR)/sync_delays.json \
	  --report $(CDC_SEED_DIR)/report.json --seed $(or $(SEED),1) || status=1; \
	scripts/mtbf_plant.py --work $(CDC_DIR)/plant || status=1; \
	if [ $$status -ne 0 ]; then echo "mtbf: seed $(or $(SEED),1) FAIL"; exit 1; fi; \
	echo "mtbf: seed $(or $(SEED),1) PASS"

# the MTBF check on every place-and-route seed
mtbf-seeds:
	@failed=""; \
	for seed in $(SEED) $(OTHER_SEEDS); do \
	  echo "mtbf-seeds: seed $$seed"; \
	  $(MAKE) --no-print-directory mtbf SEED=$$seed CDC_DIR=build/cdc/mtbf$$seed || failed="$$failed $$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "mtbf-seeds: FAIL on seeds$$failed"; exit 1; fi; \
	echo "mtbf-seeds: PASS on seeds $(SEED) $(OTHER_SEEDS)"
