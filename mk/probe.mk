# ============================================================================
# probe.mk : directed probes of host, mem, clock_reset and dp
# ============================================================================
PROBE_BUILD := $(BUILD)/probe
PROBE_SIM   := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

.PHONY: test-probe test-probe-host test-probe-xstate test-probe-fetch test-probe-clock-reset test-probe-dp \
        test-probe-status test-probe-stream-reset

UNIT_TESTS += test-probe-host test-probe-xstate test-probe-fetch test-probe-clock-reset test-probe-status \
              test-probe-stream-reset

# every probe runs even when an earlier one fails, and the target fails if any did
PROBE_RUNS := test-probe-host test-probe-xstate test-probe-fetch test-probe-clock-reset test-probe-dp \
              test-probe-status test-probe-stream-reset

test-probe:
	@status=0; for run in $(PROBE_RUNS); do $(MAKE) --no-print-directory $$run || status=1; done; exit $$status

# ---------------------------------------------------------------- host port and table path
test-probe-host:
	@mkdir -p $(PROBE_BUILD)/host
	$(PROBE_SIM) -Mdir $(PROBE_BUILD)/host --top-module tb_probe_host -o tb_probe_host \
	  $(RTL_PKG) $(RTL_COMMON) rtl/mem/*.sv rtl/host/*.sv tb/unit/mem/sdram_model.sv \
	  tb/unit/host/qspi_host.sv tb/probe/host/tb_probe_host.sv \
	  > $(PROBE_BUILD)/host/build.log 2>&1 || { tail -20 $(PROBE_BUILD)/host/build.log; exit 1; }
	set -o pipefail; $(PROBE_BUILD)/host/tb_probe_host | tee $(PROBE_BUILD)/host/run.log
	grep -q '^tb_probe_host: [0-9]* passed, 0 failed$$' $(PROBE_BUILD)/host/run.log

# ---------------------------------------------------------------- four-state run of host and mem (Icarus)
test-probe-xstate:
	@mkdir -p $(PROBE_BUILD)/xstate
	iverilog -g2012 -o $(PROBE_BUILD)/xstate/tb_probe_xstate.vvp -s tb_probe_xstate \
	  $(RTL_PKG) $(RTL_COMMON) rtl/host/*.sv rtl/mem/*.sv tb/unit/host/qspi_host.sv tb/probe/host/tb_probe_xstate.sv \
	  > $(PROBE_BUILD)/xstate/build.log 2>&1 || { grep -v sorry $(PROBE_BUILD)/xstate/build.log | tail -20; exit 1; }
	set -o pipefail; vvp -n $(PROBE_BUILD)/xstate/tb_probe_xstate.vvp | tee $(PROBE_BUILD)/xstate/run.log
	grep -q '^tb_probe_xstate: [0-9]* passed, 0 failed$$' $(PROBE_BUILD)/xstate/run.log

# ---------------------------------------------------------------- fetch handshake across resets
test-probe-fetch:
	@mkdir -p $(PROBE_BUILD)/fetch
	$(PROBE_SIM) -Mdir $(PROBE_BUILD)/fetch --top-module tb_probe_fetch -o tb_probe_fetch \
	  $(RTL_PKG) $(RTL_COMMON) rtl/mem/*.sv tb/unit/mem/sdram_model.sv tb/probe/mem/tb_probe_fetch.sv \
	  > $(PROBE_BUILD)/fetch/build.log 2>&1 || { tail -20 $(PROBE_BUILD)/fetch/build.log; exit 1; }
	set -o pipefail; $(PROBE_BUILD)/fetch/tb_probe_fetch | tee $(PROBE_BUILD)/fetch/run.log
	grep -q '^tb_probe_fetch: [0-9]* passed, 0 failed$$' $(PROBE_BUILD)/fetch/run.log

# ---------------------------------------------------------------- clock_reset with the host port
PROBE_ECP5 := sim/ecp5/EHXPLLL.v sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v

test-probe-clock-reset:
	@mkdir -p $(PROBE_BUILD)/clock_reset
	$(PROBE_SIM) -Mdir $(PROBE_BUILD)/clock_reset --top-module tb_probe_clock_reset -o tb_probe_clock_reset \
	  $(RTL_PKG) $(RTL_COMMON) rtl/host/*.sv rtl/top/clock_reset.sv rtl/link/link_reset.sv -sv $(PROBE_ECP5) \
	  tb/unit/host/qspi_host.sv tb/probe/top/tb_probe_clock_reset.sv \
	  > $(PROBE_BUILD)/clock_reset/build.log 2>&1 || { tail -20 $(PROBE_BUILD)/clock_reset/build.log; exit 1; }
	set -o pipefail; $(PROBE_BUILD)/clock_reset/tb_probe_clock_reset | tee $(PROBE_BUILD)/clock_reset/run.log
	grep -q '^tb_probe_clock_reset: [0-9]* passed, 0 failed$$' $(PROBE_BUILD)/clock_reset/run.log

# ---------------------------------------------------------------- sticky status, dropped flag and TRIG at release
test-probe-status:
	@mkdir -p $(PROBE_BUILD)/status
	$(PROBE_SIM) -Mdir $(PROBE_BUILD)/status --top-module tb_probe_status -o tb_probe_status \
	  $(RTL_PKG) $(RTL_COMMON) rtl/host/*.sv rtl/gen/gen_slot_timer.sv rtl/adc/adc_clock_monitor.sv \
	  rtl/adc/adc_spi.sv rtl/adc/adc_wake.sv rtl/top/stream_register.sv tb/probe/host/tb_probe_status.sv \
	  > $(PROBE_BUILD)/status/build.log 2>&1 || { tail -20 $(PROBE_BUILD)/status/build.log; exit 1; }
	set -o pipefail; $(PROBE_BUILD)/status/tb_probe_status | tee $(PROBE_BUILD)/status/run.log
	grep -q '^tb_probe_status: [0-9]* passed, 0 failed$$' $(PROBE_BUILD)/status/run.log

# ---------------------------------------------------------------- stream word written in a reset cycle
test-probe-stream-reset:
	@mkdir -p $(PROBE_BUILD)/stream_reset
	$(PROBE_SIM) -Mdir $(PROBE_BUILD)/stream_reset --top-module tb_probe_stream_reset -o tb_probe_stream_reset \
	  $(RTL_PKG) $(RTL_COMMON) rtl/host/*.sv rtl/top/stream_register.sv tb/probe/host/tb_probe_stream_reset.sv \
	  > $(PROBE_BUILD)/stream_reset/build.log 2>&1 || { tail -20 $(PROBE_BUILD)/stream_reset/build.log; exit 1; }
	set -o pipefail; $(PROBE_BUILD)/stream_reset/tb_probe_stream_reset | tee $(PROBE_BUILD)/stream_reset/run.log
	grep -q '^tb_probe_stream_reset: [0-9]* passed, 0 failed$$' $(PROBE_BUILD)/stream_reset/run.log

# ---------------------------------------------------------------- datapath
test-probe-dp:
	@mkdir -p $(PROBE_BUILD)/dp
	$(PROBE_SIM) -Mdir $(PROBE_BUILD)/dp --top-module tb_probe_datapath -o tb_probe_datapath \
	  $(RTL_PKG) rtl/dp/dp_pkg.sv rtl/dp/delay_bank.sv rtl/dp/element_frontend.sv rtl/dp/interpolator.sv \
	  rtl/dp/dp_unit.sv rtl/dp/drop_guard.sv rtl/dp/read_guard.sv rtl/dp/partial_sum_tree.sv \
	  rtl/dp/datapath_top.sv \
	  tb/probe/dp/tb_probe_datapath.sv \
	  > $(PROBE_BUILD)/dp/build.log 2>&1 || { tail -20 $(PROBE_BUILD)/dp/build.log; exit 1; }
	set -o pipefail; $(PROBE_BUILD)/dp/tb_probe_datapath +verilator+error+limit+100 | tee $(PROBE_BUILD)/dp/run.log
	grep -q '^tb_probe_datapath: [0-9]* passed, 0 failed$$' $(PROBE_BUILD)/dp/run.log
