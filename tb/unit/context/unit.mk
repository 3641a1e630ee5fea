# Command path unit tests

CONTEXT_BUILD     := build/context
CONTEXT_VERILATOR := verilator --binary --timing -Wno-lint -Wno-style -Irtl/pkg -Itb/unit/common -Itb/unit/context -j 2
CONTEXT_LIB       := rtl/pkg/engine_pkg.sv rtl/lib/ram_block.sv rtl/lib/ram_distributed.sv

# Run a test binary and pass only on a closing line with no failure.
define context_run
	@echo "unit-context: running $(4) ($(3))"
	@$(CONTEXT_BUILD)/$(1)/V$(2) $(3) > $(CONTEXT_BUILD)/$(4).log 2>&1; status=$$?; \
	  grep -E '^(FAIL|command|walker|context|dispatch|[A-Z_]+:)' $(CONTEXT_BUILD)/$(4).log | tail -n 12; \
	  last=$$(grep -E 'passed, [0-9]+ failed$$' $(CONTEXT_BUILD)/$(4).log | tail -n 1); \
	  echo "unit-context: $(4): $${last:-no result line}"; \
	  [ $$status -eq 0 ] && echo "$$last" | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'
endef

.PHONY: unit-context
unit-context: context-walker context-walker-chain context-sgl context-sgl-limit context-sgl-saturation context-status \
              context-port

.PHONY: context-walker context-walker-chain context-sgl context-sgl-limit context-sgl-saturation context-status \
        context-port
context-walker:
	@mkdir -p $(CONTEXT_BUILD)
	$(CONTEXT_VERILATOR) --top-module walker_tb -Mdir $(CONTEXT_BUILD)/walker -GLIST_ENTRIES=512 \
	  $(CONTEXT_LIB) rtl/core/prp_sgl_walker.sv tb/unit/context/walker_tb.sv > $(CONTEXT_BUILD)/walker.build.log 2>&1 \
	  || { tail -n 20 $(CONTEXT_BUILD)/walker.build.log; exit 1; }
	$(call context_run,walker,walker_tb,+seed=1,walker)

context-walker-chain:
	@mkdir -p $(CONTEXT_BUILD)
	$(CONTEXT_VERILATOR) --top-module walker_tb -Mdir $(CONTEXT_BUILD)/walker_chain -GLIST_ENTRIES=8 \
	  $(CONTEXT_LIB) rtl/core/prp_sgl_walker.sv tb/unit/context/walker_tb.sv > $(CONTEXT_BUILD)/walker_chain.build.log 2>&1 \
	  || { tail -n 20 $(CONTEXT_BUILD)/walker_chain.build.log; exit 1; }
	$(call context_run,walker_chain,walker_tb,+seed=2,walker_chain)

# SGL walk, at the specification's segment limit and at a small one
SGL_BUILD := build/sgl

define sgl_run
	@mkdir -p $(SGL_BUILD)
	$(CONTEXT_VERILATOR) --top-module sgl_tb -Mdir $(SGL_BUILD)/$(1) -GSEGMENT_LIMIT=$(2) \
	  $(CONTEXT_LIB) rtl/core/prp_sgl_walker.sv tb/unit/context/sgl_tb.sv > $(SGL_BUILD)/$(1).build.log 2>&1 \
	  || { tail -n 20 $(SGL_BUILD)/$(1).build.log; exit 1; }
	@echo "unit-context: running $(1) (+seed=$(3) $(4))"
	@$(SGL_BUILD)/$(1)/Vsgl_tb +seed=$(3) $(4) > $(SGL_BUILD)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(FAIL|command|limit:|[A-Z0-9_]+:|[0-9]+ segments)' $(SGL_BUILD)/$(1).log | tail -n 24; \
	  last=$$(grep -E 'passed, [0-9]+ failed$$' $(SGL_BUILD)/$(1).log | tail -n 1); \
	  echo "unit-context: $(1): $${last:-no result line}"; \
	  [ $$status -eq 0 ] && echo "$$last" | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'
endef

context-sgl:
	@mkdir -p $(CONTEXT_BUILD)
	$(call sgl_run,sgl,16,1)

context-sgl-limit:
	@mkdir -p $(CONTEXT_BUILD)
	$(call sgl_run,sgl_limit,4,2)

# register values above the walker's 511 segments, and 510 and 511
context-sgl-saturation:
	@mkdir -p $(CONTEXT_BUILD)
	$(call sgl_run,sgl_saturation,16,3,+saturation)

# Every SGL check must catch its planted fault. This takes several minutes, so
# it is kept out of unit-context.
.PHONY: context-sgl-planted
context-sgl-planted:
	@mkdir -p $(CONTEXT_BUILD)
	tb/unit/context/sgl_planted_faults.sh

context-status:
	@mkdir -p $(CONTEXT_BUILD)
	$(CONTEXT_VERILATOR) --top-module context_tb -Mdir $(CONTEXT_BUILD)/context \
	  $(CONTEXT_LIB) rtl/core/command_context.sv tb/unit/context/context_tb.sv > $(CONTEXT_BUILD)/context.build.log 2>&1 \
	  || { tail -n 20 $(CONTEXT_BUILD)/context.build.log; exit 1; }
	$(call context_run,context,context_tb,+seed=1 +link_drop=1500 +word_gap=80,context_short_address)
	$(call context_run,context,context_tb,+seed=2 +link_drop=400 +word_gap=400 +high_address,context_long_address)

context-port:
	@mkdir -p $(CONTEXT_BUILD)
	$(CONTEXT_VERILATOR) --top-module port_tb -Mdir $(CONTEXT_BUILD)/port \
	  $(CONTEXT_LIB) rtl/core/port_dispatch.sv rtl/core/port_tx_mux.sv rtl/core/command_context.sv \
	  rtl/core/prp_sgl_walker.sv rtl/core/port_engine.sv tb/unit/context/standin_read_issuer.sv \
	  tb/unit/context/standin_completion_reorder.sv tb/unit/context/port_tb.sv > $(CONTEXT_BUILD)/port.build.log 2>&1 \
	  || { tail -n 20 $(CONTEXT_BUILD)/port.build.log; exit 1; }
	$(call context_run,port,port_tb,,port)

# Out-of-context timing of the context and the walker, a third above the core clock
CONTEXT_OOC      := $(CONTEXT_BUILD)/ooc
CONTEXT_OOC_FREQ := 67

.PHONY: ooc-context
ooc-context:
	@mkdir -p $(CONTEXT_OOC)
	@for top in command_context prp_sgl_walker; do \
	  echo "ooc-context: synthesizing $$top"; \
	  TMPDIR=/tmp yosys -q -l $(CONTEXT_OOC)/$$top.yosys.log -p "read_slang rtl/pkg/engine_pkg.sv \
	    rtl/lib/ram_block.sv rtl/lib/ram_distributed.sv rtl/core/$$top.sv --top $$top; \
	    synth_ecp5 -nowidelut -top $$top -json $(CONTEXT_OOC)/$$top.json" > /dev/null || exit 1; \
	  echo "ooc-context: placing and routing $$top"; \
	  TMPDIR=/tmp nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --threads 2 \
	    --freq $(CONTEXT_OOC_FREQ) --json $(CONTEXT_OOC)/$$top.json --report $(CONTEXT_OOC)/$$top.report.json \
	    --log $(CONTEXT_OOC)/$$top.nextpnr.log > /dev/null 2>&1 || { tail -n 5 $(CONTEXT_OOC)/$$top.nextpnr.log; exit 1; }; \
	  result=$$(grep 'Max frequency' $(CONTEXT_OOC)/$$top.nextpnr.log | tail -n 1); \
	  echo "ooc-context: $$top: $${result:-no frequency reported}"; \
	  echo "$$result" | grep -q 'PASS at $(CONTEXT_OOC_FREQ).00 MHz' || exit 1; \
	done
