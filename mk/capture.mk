# ============================================================================
# capture.mk : DELAYF model check and trained sampling point
# ============================================================================
CAPTURE_BUILD := $(BUILD)/capture
CAPTURE_TB    := tb/unit/capture
DELAYF_MODEL  := sim/ecp5/DELAYF.v

LINT_TARGETS += lint-capture
UNIT_TESTS   += test-delayf test-capture

.PHONY: lint-capture test-delayf test-capture capture-sweep

# ---------------------------------------------------------------- lint
# The testbenches only, against the waivers of the other receiver benches.
# tb_delayf also waives MULTIDRIVEN, because its reset cases drive LOADN and
# MOVE from processes of their own.
lint-capture:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module tb_delayf \
	  -Wno-ZERODLY -Wno-PROCASSINIT -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET -Wno-MULTIDRIVEN \
	  $(CAPTURE_TB)/tb_delayf.sv $(DELAYF_MODEL)
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module tb_capture \
	  -Wno-BLKSEQ -Wno-INITIALDLY -Wno-ZERODLY -Wno-PROCASSINIT -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET \
	  $(ADC_VLT) $(CAPTURE_SOURCES)

# ---------------------------------------------------------------- DELAYF model
# The model must pass in both simulators. A copy with the delayed
# non-blocking assignment that the model replaced must fail in Verilator, and
# a MOVE raised on the release of LOADN or while it is low must stop the run
# in both. A reset that lowers LOADN in the time step in which MOVE falls
# passes in the model run, and must stop the run in both on a copy whose MOVE
# check does not wait a delta step for LOADN.
DELAYF_ORDERS := same_edge move_low
DELAYF_RESETS := block processes
DELAYF_VLT := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
              -Wno-ZERODLY --top-module tb_delayf

test-delayf:
	@mkdir -p $(CAPTURE_BUILD)/delayf/plant
	sed '/fork pass_edge/c\    z_out <= #(tap * TAP_NS) A;' $(DELAYF_MODEL) > $(CAPTURE_BUILD)/delayf/plant/DELAYF.v
	! cmp -s $(DELAYF_MODEL) $(CAPTURE_BUILD)/delayf/plant/DELAYF.v
	$(DELAYF_VLT) -Mdir $(CAPTURE_BUILD)/delayf/model $(CAPTURE_TB)/tb_delayf.sv $(DELAYF_MODEL) \
	  > $(CAPTURE_BUILD)/delayf/model.log 2>&1 || { tail -5 $(CAPTURE_BUILD)/delayf/model.log; exit 1; }
	$(DELAYF_VLT) -Mdir $(CAPTURE_BUILD)/delayf/plant $(CAPTURE_TB)/tb_delayf.sv \
	  $(CAPTURE_BUILD)/delayf/plant/DELAYF.v > $(CAPTURE_BUILD)/delayf/plant.log 2>&1 \
	  || { tail -5 $(CAPTURE_BUILD)/delayf/plant.log; exit 1; }
	iverilog -g2012 -s tb_delayf -o $(CAPTURE_BUILD)/delayf/tb_delayf.vvp $(CAPTURE_TB)/tb_delayf.sv \
	  $(DELAYF_MODEL) > $(CAPTURE_BUILD)/delayf/icarus.log 2>&1 || { tail -5 $(CAPTURE_BUILD)/delayf/icarus.log; exit 1; }
	@mkdir -p $(CAPTURE_BUILD)/delayf/delta
	sed '/always @(negedge MOVE) begin/{n;/^ *#0;$$/d}' $(DELAYF_MODEL) > $(CAPTURE_BUILD)/delayf/delta/DELAYF.v
	! cmp -s $(DELAYF_MODEL) $(CAPTURE_BUILD)/delayf/delta/DELAYF.v
	$(DELAYF_VLT) -Mdir $(CAPTURE_BUILD)/delayf/delta $(CAPTURE_TB)/tb_delayf.sv \
	  $(CAPTURE_BUILD)/delayf/delta/DELAYF.v > $(CAPTURE_BUILD)/delayf/delta.log 2>&1 \
	  || { tail -5 $(CAPTURE_BUILD)/delayf/delta.log; exit 1; }
	iverilog -g2012 -s tb_delayf -o $(CAPTURE_BUILD)/delayf/tb_delayf_delta.vvp $(CAPTURE_TB)/tb_delayf.sv \
	  $(CAPTURE_BUILD)/delayf/delta/DELAYF.v > $(CAPTURE_BUILD)/delayf/icarus_delta.log 2>&1 \
	  || { tail -5 $(CAPTURE_BUILD)/delayf/icarus_delta.log; exit 1; }
	@set -e; dir=$(CAPTURE_BUILD)/delayf; \
	  timeout 60 $$dir/model/Vtb_delayf > $$dir/verilator_run.log 2>&1 && grep -q '^PASS delayf' $$dir/verilator_run.log \
	    || { tail -5 $$dir/verilator_run.log; echo "test-delayf: FAIL in Verilator"; exit 1; }; \
	  echo "verilator: $$(grep -m1 'edges checked' $$dir/verilator_run.log)"; \
	  timeout 60 vvp -n $$dir/tb_delayf.vvp > $$dir/icarus_run.log 2>&1 && grep -q '^PASS delayf' $$dir/icarus_run.log \
	    || { tail -5 $$dir/icarus_run.log; echo "test-delayf: FAIL in Icarus"; exit 1; }; \
	  echo "icarus: $$(grep -m1 'edges checked' $$dir/icarus_run.log)"; \
	  if timeout 60 $$dir/plant/Vtb_delayf > $$dir/plant_run.log 2>&1; then \
	    echo "test-delayf: the delayed non-blocking assignment was not caught"; exit 1; fi; \
	  grep -q 'FAILED delayf' $$dir/plant_run.log && grep -q '^FAIL ' $$dir/plant_run.log \
	    || { tail -5 $$dir/plant_run.log; echo "test-delayf: the planted model did not fail on a check"; exit 1; }; \
	  echo "planted model caught: $$(grep -m1 '^FAIL ' $$dir/plant_run.log)"; \
	  for order in $(DELAYF_ORDERS); do \
	    for sim in verilator icarus; do \
	      log=$$dir/order_$${order}_$$sim.log; \
	      if test $$sim = verilator; then run="$$dir/model/Vtb_delayf +order=$$order"; \
	      else run="vvp -n $$dir/tb_delayf.vvp +order=$$order"; fi; \
	      if timeout 60 $$run > $$log 2>&1; then echo "test-delayf: $$order order not stopped in $$sim"; exit 1; fi; \
	      grep -q 'DELAYF tb_delayf.dut: MOVE raised at' $$log && ! grep -q 'FAILED delayf' $$log \
	        || { tail -5 $$log; echo "test-delayf: $$order order not stopped by the model in $$sim"; exit 1; }; \
	      echo "$$order order stopped in $$sim: $$(grep -m1 -o 'DELAYF tb_delayf.dut: MOVE raised at.*' $$log)"; \
	    done; \
	  done; \
	  for source in $(DELAYF_RESETS); do \
	    for sim in verilator icarus; do \
	      log=$$dir/delta_$${source}_$$sim.log; \
	      if test $$sim = verilator; then run="$$dir/delta/Vtb_delayf +reset=$$source"; \
	      else run="vvp -n $$dir/tb_delayf_delta.vvp +reset=$$source"; fi; \
	      if timeout 60 $$run > $$log 2>&1; then \
	        echo "test-delayf: reset from the $$source passed without the delta wait in $$sim"; exit 1; fi; \
	      grep -q 'DELAYF tb_delayf.dut: MOVE raised at .* ended while LOADN is not high' $$log \
	        && ! grep -q 'FAILED delayf' $$log \
	        || { tail -5 $$log; echo "test-delayf: reset from the $$source not stopped by the copy in $$sim"; exit 1; }; \
	      echo "reset from the $$source without the delta wait stopped in $$sim: $$(grep -m1 -o 'MOVE raised at.*' $$log)"; \
	    done; \
	  done

# ---------------------------------------------------------------- trained sampling point
# One side's receiver with its capture primitives, trained at known
# clock-to-data offsets, each run as jitter in ps, rounds and seed. Every lane
# must be set within the capture budget's 0.05 ns of its eye centre, every
# scanned DELAYF must sit on the tap grid of its pass, and a lane with a
# hidden offset must fail. The run at the budget's jitter is a
# known miss, which passes only while every lane over the budget is less than
# 0.1 ns from its centre.
CAPTURE_SOURCES := $(RTL_PKG) rtl/common/sync_bit.sv rtl/common/reset_sync.sv $(ADC_MODELS) \
                   rtl/adc/adc_lane.sv rtl/adc/adc_rx.sv rtl/adc/adc_side.sv $(CAPTURE_TB)/tb_capture.sv
CAPTURE_BIN     := $(CAPTURE_BUILD)/side/Vtb_capture
CAPTURE_RUN     := $(SHELL) $(CAPTURE_TB)/run_capture.sh $(CAPTURE_BIN) $(CAPTURE_BUILD)/runs
CAPTURE_RUNS    := 0:4:1 60:4:1 200:8:43
CAPTURE_MISSES  := 200:8:1
CAPTURE_MISS    := is -?0\.0[5-9][0-9] ns from the eye centre
CAPTURE_PLANT   := 0:1:1:offset

$(CAPTURE_BIN): $(CAPTURE_SOURCES) $(ADC_VLT)
	mkdir -p $(CAPTURE_BUILD)/side
	verilator --binary --timing --assert --timescale 1ns/1ps -Wall -Wno-fatal --build-jobs 4 \
	  -o Vtb_capture --top-module tb_capture -Mdir $(CAPTURE_BUILD)/side $(ADC_VLT) $(CAPTURE_SOURCES) \
	  > $(CAPTURE_BUILD)/side/build.log 2>&1 || { grep -A3 "%Error" $(CAPTURE_BUILD)/side/build.log; exit 1; }

test-capture: $(CAPTURE_BIN)
	@rm -rf $(CAPTURE_BUILD)/runs
	@mkdir -p $(CAPTURE_BUILD)/runs
	@set -e; for run in $(CAPTURE_RUNS); do $(CAPTURE_RUN) $$run; done
	@set -e; for run in $(CAPTURE_MISSES); do $(CAPTURE_RUN) $$run '$(CAPTURE_MISS)'; done
	@set -e; for run in $(CAPTURE_PLANT); do $(CAPTURE_RUN) $$run; done

# Fifty seeds at each jitter, outside CI (about 6 minutes). Every run is
# listed, and the target fails if a data lane is over budget in any of them.
CAPTURE_SEEDS   := $(shell seq 1 50)
CAPTURE_JITTERS := 0 60 200

capture-sweep: $(CAPTURE_BIN)
	@rm -rf $(CAPTURE_BUILD)/sweep
	@mkdir -p $(CAPTURE_BUILD)/sweep
	@for jitter in $(CAPTURE_JITTERS); do for seed in $(CAPTURE_SEEDS); do echo $$jitter:8:$$seed; done; done \
	  | xargs -P 4 -I{} $(SHELL) $(CAPTURE_TB)/run_capture.sh $(CAPTURE_BIN) $(CAPTURE_BUILD)/sweep {} \
	  > $(CAPTURE_BUILD)/sweep/summary.txt || true
	@grep 'measured' $(CAPTURE_BUILD)/sweep/summary.txt | sort -V
	@grep -h 'data lanes measured' $(CAPTURE_BUILD)/sweep/*.log | awk -v runs=$$(( $(words $(CAPTURE_SEEDS)) * $(words $(CAPTURE_JITTERS)) )) \
	  '{ lanes += $$2; if ($$7 > data) data = $$7; if ($$(NF - 4) > clock) clock = $$(NF - 4); seen++ } \
	   END { printf "capture-sweep: %d of %d runs, %d data lanes, worst %.3f ns, frame clock lane worst %.3f ns\n", \
	         seen, runs, lanes, data, clock; exit !(seen == runs && data <= 0.05) }'
