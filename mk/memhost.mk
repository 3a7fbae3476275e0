# ============================================================================
# memhost.mk : lint, unit tests and timing runs of mem and host
# ============================================================================
MEMHOST_BUILD := $(BUILD)/memhost
MEMHOST_RTL   := $(RTL_PKG) $(RTL_COMMON) $(wildcard rtl/mem/*.sv) $(wildcard rtl/host/*.sv)
MEMHOST_SIM   := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

LINT_TARGETS += lint-memhost
UNIT_TESTS   += test-memhost

.PHONY: lint-memhost test-memhost test-mem test-host ooc-memhost

# ---------------------------------------------------------------- lint
lint-memhost:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(RTL_PKG) $(RTL_COMMON) rtl/mem/*.sv --top-module mem_top
	verilator --lint-only -Wall -Wno-UNUSEDPARAM rtl/host/host_lint.vlt $(RTL_PKG) $(RTL_COMMON) rtl/host/*.sv --top-module host_top

# ---------------------------------------------------------------- unit tests
test-memhost: test-mem test-host

test-mem: $(MEMHOST_RTL)
	@mkdir -p $(MEMHOST_BUILD)
	$(MEMHOST_SIM) -Mdir $(MEMHOST_BUILD)/obj_mem --top-module tb_mem_top -o tb_mem_top \
	  $(RTL_PKG) $(RTL_COMMON) rtl/mem/*.sv tb/unit/mem/sdram_model.sv tb/unit/mem/tb_mem_top.sv \
	  > $(MEMHOST_BUILD)/build_mem.log 2>&1 || { tail -20 $(MEMHOST_BUILD)/build_mem.log; exit 1; }
	$(MEMHOST_BUILD)/obj_mem/tb_mem_top | tee $(MEMHOST_BUILD)/tb_mem.log
	grep -q '^tb_mem_top: [0-9]* passed, 0 failed$$' $(MEMHOST_BUILD)/tb_mem.log

test-host: $(MEMHOST_RTL)
	@mkdir -p $(MEMHOST_BUILD)
	$(MEMHOST_SIM) -Mdir $(MEMHOST_BUILD)/obj_host --top-module tb_host_top -o tb_host_top \
	  $(RTL_PKG) $(RTL_COMMON) rtl/mem/*.sv rtl/host/*.sv tb/unit/mem/sdram_model.sv \
	  tb/unit/host/qspi_host.sv tb/unit/host/tb_host_top.sv \
	  > $(MEMHOST_BUILD)/build_host.log 2>&1 || { tail -20 $(MEMHOST_BUILD)/build_host.log; exit 1; }
	$(MEMHOST_BUILD)/obj_host/tb_host_top | tee $(MEMHOST_BUILD)/tb_host.log
	grep -q '^tb_host_top: [0-9]* passed, 0 failed$$' $(MEMHOST_BUILD)/tb_host.log

# ---------------------------------------------------------------- out-of-context timing, not in CI
# Each unit alone at a third above its clock: mem 133 MHz, dp 107 MHz, sck 67 MHz.
# The forwarded-clock ODDRX1F is an I/O cell and has no pad out of context, so it is removed.
MEMHOST_OOC  := $(MEMHOST_BUILD)/ooc
MEMHOST_PNR  := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed 1

ooc-memhost: $(MEMHOST_RTL)
	@mkdir -p $(MEMHOST_OOC)
	yosys -q -l $(MEMHOST_OOC)/mem_yosys.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang $(RTL_PKG) $(RTL_COMMON) $(wildcard rtl/mem/*.sv) --top mem_top; \
	  hierarchy -top mem_top; flatten; delete t:ODDRX1F; setattr -unset syn_useioff; \
	  synth_ecp5 -top mem_top -noiopad -json $(MEMHOST_OOC)/mem_top.json"
	printf 'ctx.addClock("clk_mem", 133.0)\nctx.addClock("clk_mem_shift", 133.0)\n' > $(MEMHOST_OOC)/mem_clocks.py
	$(MEMHOST_PNR) --json $(MEMHOST_OOC)/mem_top.json --pre-pack $(MEMHOST_OOC)/mem_clocks.py \
	  -l $(MEMHOST_OOC)/mem_pnr.log > /dev/null 2>&1 || { grep -E 'ERROR|FAIL' $(MEMHOST_OOC)/mem_pnr.log; exit 1; }
	yosys -q -l $(MEMHOST_OOC)/host_yosys.log -p "read_slang $(RTL_PKG) $(RTL_COMMON) $(wildcard rtl/host/*.sv) --top host_top; \
	  synth_ecp5 -top host_top -noiopad -json $(MEMHOST_OOC)/host_top.json"
	printf 'ctx.addClock("host_sck", 67.0)\nctx.addClock("clk_dp", 107.0)\nctx.addClock("clk_mem", 133.0)\n' > $(MEMHOST_OOC)/host_clocks.py
	$(MEMHOST_PNR) --json $(MEMHOST_OOC)/host_top.json --pre-pack $(MEMHOST_OOC)/host_clocks.py \
	  -l $(MEMHOST_OOC)/host_pnr.log > /dev/null 2>&1 || { grep -E 'ERROR|FAIL' $(MEMHOST_OOC)/host_pnr.log; exit 1; }
	@for unit in mem host; do \
	  echo "$$unit:"; \
	  sed -n '/Routing complete/,$$p' $(MEMHOST_OOC)/$${unit}_pnr.log | grep -E 'Max frequency for clock|Max delay'; \
	done | tee $(MEMHOST_OOC)/summary.txt
	grep -q 'Max frequency' $(MEMHOST_OOC)/summary.txt
	! grep -q FAIL $(MEMHOST_OOC)/summary.txt
