# Tag loop unit tests

TAGLOOP_BUILD     := build/tagloop
TAGLOOP_VERILATOR := verilator --binary --timing --assert --timescale 1ns/1ps -Wno-lint -Wno-style -Wno-INITIALDLY -Irtl/pkg \
                     -Itb/unit/common -j 2
TAGLOOP_SOURCES   := rtl/pkg/engine_pkg.sv rtl/lib/ram_block.sv rtl/lib/ram_distributed.sv \
                     rtl/core/read_issuer.sv rtl/core/completion_reorder.sv tb/unit/tagloop/tagloop_tb.sv

# Run one test group and pass only on a closing line with no failure.
define tagloop_run
	@echo "unit-tagloop: running $(1) ($(2))"
	@$(TAGLOOP_BUILD)/sim/Vtagloop_tb $(2) > $(TAGLOOP_BUILD)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(FAIL|tagloop:)' $(TAGLOOP_BUILD)/$(1).log | tail -n 40; \
	  last=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TAGLOOP_BUILD)/$(1).log | tail -n 1); \
	  echo "unit-tagloop: $(1): $${last:-no result line}"; \
	  [ $$status -eq 0 ] && echo "$$last" | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'
endef

.PHONY: unit-tagloop tagloop-build
unit-tagloop: tagloop-build
	$(call tagloop_run,random,+test=random +seed=1)
	$(call tagloop_run,random_seed2,+test=random +seed=2)
	$(call tagloop_run,faults,+test=faults +seed=1)
	$(call tagloop_run,directed,+test=directed +seed=1)
	$(call tagloop_run,model,+test=model +seed=1)
	$(call tagloop_run,overlap,+test=overlap +seed=1)
	$(call tagloop_run,fill,+test=fill +seed=1)
	$(call tagloop_run,legal,+test=legal +seed=1)
	$(call tagloop_run,split,+test=split +seed=1)
	$(call tagloop_run,oversize,+test=oversize +seed=1)
	$(call tagloop_run,header,+test=header +seed=1)

tagloop-build:
	@mkdir -p $(TAGLOOP_BUILD)
	@echo "unit-tagloop: building the testbench"
	@$(TAGLOOP_VERILATOR) --top-module tagloop_tb -Mdir $(TAGLOOP_BUILD)/sim $(TAGLOOP_SOURCES) \
	  > $(TAGLOOP_BUILD)/build.log 2>&1 || { tail -n 30 $(TAGLOOP_BUILD)/build.log; exit 1; }

# Out-of-context timing of the issuer and the reorder, a third above the core clock
TAGLOOP_OOC      := $(TAGLOOP_BUILD)/ooc
TAGLOOP_OOC_FREQ := 67

.PHONY: ooc-tagloop
ooc-tagloop:
	@mkdir -p $(TAGLOOP_OOC)
	@status=0; for top in read_issuer completion_reorder; do \
	  echo "ooc-tagloop: synthesizing $$top"; \
	  TMPDIR=/tmp yosys -q -l $(TAGLOOP_OOC)/$$top.yosys.log -p "read_slang rtl/pkg/engine_pkg.sv \
	    rtl/lib/ram_block.sv rtl/lib/ram_distributed.sv rtl/core/$$top.sv --top $$top; \
	    synth_ecp5 -nowidelut -top $$top -json $(TAGLOOP_OOC)/$$top.json" > /dev/null || exit 1; \
	  echo "ooc-tagloop: placing and routing $$top"; \
	  TMPDIR=/tmp nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --threads 2 \
	    --seed 1 --freq $(TAGLOOP_OOC_FREQ) --json $(TAGLOOP_OOC)/$$top.json \
	    --report $(TAGLOOP_OOC)/$$top.report.json --log $(TAGLOOP_OOC)/$$top.nextpnr.log > /dev/null 2>&1; \
	  result=$$(grep 'Max frequency' $(TAGLOOP_OOC)/$$top.nextpnr.log | tail -n 1); \
	  echo "ooc-tagloop: $$top: $${result:-no frequency reported}"; \
	  echo "$$result" | grep -q 'PASS at $(TAGLOOP_OOC_FREQ).00 MHz' || status=1; \
	done; exit $$status

# Planted faults, each of which the unit test must catch
.PHONY: unit-tagloop-planted
unit-tagloop-planted:
	tb/unit/tagloop/plant.sh
