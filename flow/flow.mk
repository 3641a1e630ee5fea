# Synthesis and place-and-route targets
#
# Every step reruns when the content of its inputs changes, not their
# dates, because build/ is kept across checkouts. Each step's inputs are
# hashed into an .inputs file that is rewritten only when the hash changes.

FLOW_DIR    ?= build/flow
SEED        ?= 1
OTHER_SEEDS ?= 2 3 4
RTL_SOURCES ?= rtl/pkg/engine_pkg.sv $(sort $(filter-out rtl/pkg/%,$(wildcard rtl/*/*.sv)))
LPF         := constraints/fetch_engine.lpf
CLOCK_SITES := constraints/clock_sites.py
LOCK_SITE   := constraints/credit_lock_site.py
REGIONS     := constraints/port_engine_regions.py
NETLIST     := $(FLOW_DIR)/synth/fetch_engine.json

# Rewrite $@ only when the hash of the listed files and text changes. The
# new hash goes to a file of this shell's own, so that makes that check the
# same step side by side do not remove each other's file.
define update_hash
	@mkdir -p $(@D); new=$@.new.$$$$; { $(2); cat $(1); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "flow: inputs of $(@D) changed"; fi
endef

.PHONY: synth pack pnr pnr-seeds bitstream ooc floorplan-check flow-force
.PRECIOUS: $(FLOW_DIR)/%.inputs $(FLOW_DIR)/seed%/pnr.inputs

flow-force:

# synthesis
$(FLOW_DIR)/synth/synth.inputs: flow-force
	$(call update_hash,$(RTL_SOURCES) flow/synth.sh flow/port_check.py flow/pinplan.py,yosys -V 2>&1; echo $(RTL_SOURCES))

$(NETLIST): $(FLOW_DIR)/synth/synth.inputs
	flow/synth.sh $(FLOW_DIR)/synth $(RTL_SOURCES)
	python3 flow/port_check.py $@ || { rm -f $@; exit 1; }

synth: $(NETLIST)
	@sed -n '/ cells$$/,/^$$/p' $(FLOW_DIR)/synth/utilisation.txt

# packing only, on the real device, package and pins
$(FLOW_DIR)/pack/pack.inputs: $(NETLIST) flow-force
	$(call update_hash,$(NETLIST) $(LPF) $(CLOCK_SITES) $(LOCK_SITE) $(REGIONS) flow/pre_place_check.py,nextpnr-ecp5 --version 2>&1)

$(FLOW_DIR)/pack/pack.log: $(FLOW_DIR)/pack/pack.inputs
	@echo "pack: packing $(NETLIST)"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(NETLIST) \
	  --lpf $(LPF) --pre-pack $(CLOCK_SITES) --pack-only -q -l $@.partial
	@if grep -E "^ERROR|does not exist in design|ignoring" $@.partial; then \
	  echo "pack: FAIL"; exit 1; fi
	@echo "pack: placement constraints on the packed design"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(NETLIST) \
	  --lpf $(LPF) --run flow/pre_place_check.py -q -l $(@D)/pre_place.log || { echo "pack: FAIL"; exit 1; }
	@mv $@.partial $@
	@echo "pack: PASS"

pack: $(FLOW_DIR)/pack/pack.log

# place and route, one directory per seed
$(FLOW_DIR)/seed%/pnr.inputs: $(NETLIST) flow-force
	$(call update_hash,$(NETLIST) $(LPF) $(CLOCK_SITES) $(LOCK_SITE) $(REGIONS) flow/pnr.sh,nextpnr-ecp5 --version 2>&1; echo seed $*)

$(FLOW_DIR)/seed%/summary.txt: $(FLOW_DIR)/seed%/pnr.inputs
	@rm -f $@ $(@D)/report.json
	@status=0; flow/pnr.sh $(NETLIST) $(@D) $* || status=$$?; \
	python3 flow/pnr_report.py $(@D)/report.json --routed $(@D)/routed.json \
	  --log $(@D)/nextpnr.log > $(@D)/summary.partial || status=1; \
	cat $(@D)/summary.partial; \
	if [ -f $(@D)/routed.json ]; then \
	  python3 flow/placement_png.py $(@D)/routed.json $(@D)/placement.png || status=1; fi; \
	if [ $$status -ne 0 ]; then echo "pnr: seed $* FAIL"; exit 1; fi; \
	mv $(@D)/summary.partial $@

pnr: $(FLOW_DIR)/seed$(SEED)/summary.txt

# The committed seed must pass, and at least one other. nextpnr uses one
# core, so the seeds run side by side.
pnr-seeds:
	-@$(MAKE) --no-print-directory -k -j4 -f flow/flow.mk SEED=$(SEED) \
	  $(foreach seed,$(SEED) $(OTHER_SEEDS),$(FLOW_DIR)/seed$(seed)/summary.txt)
	@passed=""; \
	for seed in $(SEED) $(OTHER_SEEDS); do \
	  if [ -f $(FLOW_DIR)/seed$$seed/summary.txt ]; then passed="$$passed $$seed"; fi; \
	done; \
	python3 flow/pnr_report.py --compare $(foreach seed,$(SEED) $(OTHER_SEEDS),$(FLOW_DIR)/seed$(seed)); \
	echo "pnr-seeds: passed:$${passed:- none}"; \
	case " $$passed " in *" $(SEED) "*) ;; *) echo "pnr-seeds: FAIL, committed seed $(SEED) failed"; exit 1;; esac; \
	if [ $$(echo $$passed | wc -w) -lt 2 ]; then echo "pnr-seeds: FAIL, no other seed passed"; exit 1; fi; \
	echo "pnr-seeds: PASS"

# floorplan tables of the document against the committed seed
floorplan-check:
	python3 flow/floorplan_report.py $(FLOW_DIR)/seed$(SEED)/routed.json --check --plant

# bitstream from the committed seed
$(FLOW_DIR)/fetch_engine.bit: $(FLOW_DIR)/seed$(SEED)/summary.txt
	ecppack --input $(FLOW_DIR)/seed$(SEED)/fetch_engine.config --bit $@
	@echo "bitstream: wrote $@"

bitstream: $(FLOW_DIR)/fetch_engine.bit

# out-of-context timing of one module
ooc:
	@if [ -z "$(MODULE)" ] || [ -z "$(CLOCK)" ] || [ -z "$(MHZ)" ]; then \
	  echo "usage: make ooc MODULE=<module> CLOCK=<clock port> MHZ=<MHz> [OOC_SEED=<seed>]"; exit 2; fi
	OOC_SEED=$(or $(OOC_SEED),1) flow/ooc.sh $(MODULE) $(CLOCK) $(MHZ)
