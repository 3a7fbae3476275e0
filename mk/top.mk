# ============================================================================
# top.mk : top-level testbench lint, build and scenarios
# ============================================================================
TOP_BUILD  := $(BUILD)/top
TOP_LOGS   := $(TOP_BUILD)/runs
TOP_MODELS := tb/models/afe_model.sv tb/models/sdram_model.sv tb/models/qspi_host.sv \
              tb/models/link_receiver.sv
TOP_TB     := tb/top/tb_top.sv
TOP_PLL    := sim/ecp5/EHXPLLL.v

# packages first, then every other design file and the primitive models; the
# synthesis-only cell declarations give way to the block RAM model
TOP_RTL    := $(RTL_PKG) $(filter-out $(RTL_PKG),$(wildcard rtl/*/*_pkg.sv)) $(RTL_COMMON) \
              $(filter-out %_pkg.sv %_bb.sv $(RTL_COMMON),$(wildcard rtl/*/*.sv))
TOP_SIMLIB := $(TOP_PLL) $(filter-out $(TOP_PLL),$(wildcard sim/ecp5/*.v)) tb/unit/link/dp16kd_model.v

# Behavioural models write shared variables from several processes, compute
# their delays and read wide words from files, so the width, blocking
# assignment, multi-driver and zero-delay rules of synthesizable code are
# waived for them.
TOP_LINT   := verilator --lint-only -Wall --timing --timescale 1ns/1ps \
              -Wno-WIDTH -Wno-BLKSEQ -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-MULTIDRIVEN \
              -Wno-ZERODLY -Wno-SYNCASYNCNET
TOP_VLT    := verilator --binary --timing --timescale 1ns/1ps --build-jobs 4 \
              -Wno-fatal -Wno-lint -Wno-style

LINT_TARGETS += lint-top
UNIT_TESTS   += test-top-models
TOP_TESTS    += test-top

.PHONY: lint-top test-top-models test-top test-top-long test-top-icarus top-build top-build-dual \
        top-build-long

# ---------------------------------------------------------------- lint
lint-top:
	$(TOP_LINT) --top-module afe_model $(RTL_PKG) tb/models/afe_model.sv
	$(TOP_LINT) --top-module sdram_model $(RTL_PKG) tb/models/sdram_model.sv
	$(TOP_LINT) --top-module qspi_host -Wno-UNDRIVEN $(RTL_PKG) tb/models/qspi_host.sv
	$(TOP_LINT) --top-module link_receiver $(RTL_PKG) tb/models/link_receiver.sv
	$(TOP_LINT) --top-module EHXPLLL -sv $(TOP_PLL)
	$(TOP_LINT) --top-module sdram_model_check tb/models/sdram_model.sv tb/models/sdram_model_check.sv

# ---------------------------------------------------------------- model self-test
# Clean traffic must pass and every planted timing violation must be reported.
test-top-models:
	@mkdir -p $(TOP_BUILD)/models
	$(TOP_VLT) --top-module sdram_model_check -Mdir $(TOP_BUILD)/models -o sdram_model_check \
	  tb/models/sdram_model.sv tb/models/sdram_model_check.sv > $(TOP_BUILD)/models/build.log 2>&1
	$(TOP_BUILD)/models/sdram_model_check +verilator+quiet

# ---------------------------------------------------------------- build
top-build:
	@mkdir -p $(TOP_BUILD)/single
	$(TOP_VLT) --top-module tb_top -Mdir $(TOP_BUILD)/single -o tb_top \
	  $(TOP_RTL) -sv $(TOP_SIMLIB) $(TOP_MODELS) $(TOP_TB) > $(TOP_BUILD)/single/build.log 2>&1 \
	  || { grep -E "%Error" $(TOP_BUILD)/single/build.log | head -20; exit 1; }

top-build-dual:
	@mkdir -p $(TOP_BUILD)/dual
	$(TOP_VLT) --top-module tb_top -GMODULES=2 -Mdir $(TOP_BUILD)/dual -o tb_top \
	  $(TOP_RTL) -sv $(TOP_SIMLIB) $(TOP_MODELS) $(TOP_TB) > $(TOP_BUILD)/dual/build.log 2>&1 \
	  || { grep -E "%Error" $(TOP_BUILD)/dual/build.log | head -20; exit 1; }

# ---------------------------------------------------------------- scenarios
# One run per line: the build (single, dual or long), then its plusargs.
TOP_CASES := tests/cases

TOP_RUN_short             := single +case=$(TOP_CASES)/short +scenario=short
TOP_RUN_link_reset        := single +case=$(TOP_CASES)/short +scenario=link_reset
TOP_RUN_dp_reset          := single +case=$(TOP_CASES)/short +scenario=dp_reset
TOP_RUN_link_lock         := single +case=$(TOP_CASES)/short +scenario=link_lock
TOP_RUN_underrun          := single +case=$(TOP_CASES)/underrun +scenario=events
TOP_RUN_first_fetch       := single +case=$(TOP_CASES)/short +scenario=first_fetch +enable_lead=20
TOP_RUN_ecc               := single +case=$(TOP_CASES)/ecc +scenario=ecc +stream_event=2
TOP_RUN_host_during_fetch := single +case=$(TOP_CASES)/short +scenario=host_during_fetch
TOP_RUN_lane_skew         := single +case=$(TOP_CASES)/short +scenario=lane_skew +skew_ps=18000
TOP_RUN_first_access      := single +case=$(TOP_CASES)/short +scenario=first_access +timeout_us=12000
TOP_RUN_two_modules       := dual   +case=$(TOP_CASES)/short +scenario=two_modules +skew_ps=12000
TOP_RUN_train_window      := single +case=$(TOP_CASES)/short +scenario=train_window

TOP_CI_RUNS := short link_reset dp_reset link_lock underrun first_fetch ecc host_during_fetch \
               lane_skew first_access two_modules train_window

# Each run passes only with exit code 0 and a closing line with 0 failed.
top-run-%:
	@mkdir -p $(TOP_LOGS)
	@set -- $(TOP_RUN_$*); test -n "$$1" || { echo "$*: no such run"; exit 1; }; \
	  bin=$(TOP_BUILD)/$$1/tb_top; shift; \
	  start=$$(date +%s); $$bin +verilator+quiet "$$@" > $(TOP_LOGS)/$*.log 2>&1; rc=$$?; \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TOP_LOGS)/$*.log | tail -1); \
	  echo "$*: $${summary:-no closing line}, exit $$rc, $$(( $$(date +%s) - start )) s"; \
	  test $$rc -eq 0 && echo "$$summary" | grep -q ' 0 failed$$'

test-top: top-build top-build-dual
	$(MAKE) --no-print-directory -k $(addprefix top-run-,$(TOP_CI_RUNS))

# full-length lines at the 4.9 kHz pulse rate, outside CI
TOP_RUN_long := long +case=$(TOP_CASES)/long +scenario=long +timeout_us=100000

top-build-long:
	@mkdir -p $(TOP_BUILD)/long
	$(TOP_VLT) --top-module tb_top -GMAX_SAMPLES=262144 -GMAX_FRAMES=262144 -Mdir $(TOP_BUILD)/long \
	  -o tb_top $(TOP_RTL) -sv $(TOP_SIMLIB) $(TOP_MODELS) $(TOP_TB) > $(TOP_BUILD)/long/build.log 2>&1 \
	  || { grep -E "%Error" $(TOP_BUILD)/long/build.log | head -20; exit 1; }

test-top-long: top-build-long
	$(MAKE) --no-print-directory top-run-long

# four-state run of the short scan in Icarus, outside CI
test-top-icarus:
	@mkdir -p $(TOP_BUILD)/icarus
	iverilog -g2012 -s tb_top -o $(TOP_BUILD)/icarus/tb_top.vvp \
	  $(TOP_RTL) $(TOP_SIMLIB) $(TOP_MODELS) $(TOP_TB)
	vvp -n $(TOP_BUILD)/icarus/tb_top.vvp +case=$(TOP_CASES)/short +scenario=short \
	  > $(TOP_BUILD)/icarus/short.log 2>&1; rc=$$?; tail -1 $(TOP_BUILD)/icarus/short.log; \
	  test $$rc -eq 0 && grep -qE '^[0-9]+ passed, 0 failed$$' $(TOP_BUILD)/icarus/short.log
