# ============================================================================
# gen.mk : generator lint, unit test, synthesis and out-of-context timing
# ============================================================================
GEN_BUILD := $(BUILD)/gen
GEN_TB    := tb/unit/gen
GEN_VLT   := rtl/gen/gen.vlt
GEN_PKG   := rtl/gen/gen_pkg.sv
GEN_SEQ   := rtl/gen/coef_buffer.sv \
             rtl/gen/gen_event_table.sv \
             rtl/gen/gen_slot_timer.sv \
             rtl/gen/gen_ecc_decode.sv \
             rtl/gen/gen_sequencer.sv
GEN_RTL   := $(GEN_PKG) $(GEN_SEQ) rtl/gen/gen_group.sv rtl/gen/gen_top.sv

LINT_TARGETS += lint-gen
UNIT_TESTS   += test-gen

.PHONY: lint-gen test-gen test-gen-x synth-gen ooc-gen

# ---------------------------------------------------------------- lint
lint-gen:
	verilator --lint-only -Wall --top-module gen_top $(GEN_VLT) $(RTL_PKG) $(RTL_COMMON) $(GEN_RTL)
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module tb_gen_top \
	  $(GEN_VLT) $(RTL_PKG) $(RTL_COMMON) $(GEN_RTL) $(GEN_TB)/tb_gen_top.sv
	verilator --lint-only -Wall --timing --timescale-override 1ns/1ps --top-module tb_gen_xcheck \
	  $(GEN_VLT) $(RTL_PKG) $(RTL_COMMON) $(GEN_RTL) $(GEN_TB)/tb_gen_xcheck.sv

# ---------------------------------------------------------------- unit test
GEN_TEST := $(GEN_BUILD)/test
GEN_SIM  := $(GEN_TEST)/obj/Vtb_gen_top

test-gen:
	@mkdir -p $(GEN_TEST)
	verilator --binary --timing --timescale 1ns/1ps -Wall --top-module tb_gen_top \
	  -Mdir $(GEN_TEST)/obj -o Vtb_gen_top --build-jobs 4 \
	  $(GEN_VLT) $(RTL_PKG) $(RTL_COMMON) $(GEN_RTL) $(GEN_TB)/tb_gen_top.sv > $(GEN_TEST)/verilator.log
	set -o pipefail; $(GEN_SIM) +dump=$(GEN_TEST)/taps.txt | tee $(GEN_TEST)/good.log
	grep -q "^PASS tb_gen_top" $(GEN_TEST)/good.log
	$(PYTHON) $(GEN_TB)/gen_model_check.py $(GEN_TEST)/taps.txt
	@# one changed fraction must fail the model check
	awk 'NR == 2 { $$7 = ($$7 + 1) % 256 } { print }' $(GEN_TEST)/taps.txt > $(GEN_TEST)/taps_bad.txt
	! $(PYTHON) $(GEN_TB)/gen_model_check.py $(GEN_TEST)/taps_bad.txt > $(GEN_TEST)/model_bad.log
	grep -q "1 differ" $(GEN_TEST)/model_bad.log
	@# a spoiled reference value must be reported as a mismatch
	! $(GEN_SIM) +break_reference > $(GEN_TEST)/bad_reference.log 2>&1
	grep -q "ERROR event .* element 63 beam 3" $(GEN_TEST)/bad_reference.log
	@# one expected turn-on sample moved must be reported, and so must a message on the wrong beam
	! $(GEN_SIM) +break_turn_on > $(GEN_TEST)/bad_turn_on.log 2>&1
	grep -q "ERROR event .* element 63 beam 3: enable" $(GEN_TEST)/bad_turn_on.log
	! $(GEN_SIM) +break_beam > $(GEN_TEST)/bad_beam.log 2>&1
	grep -q "message written at ring beam" $(GEN_TEST)/bad_beam.log

# ---------------------------------------------------------------- synthesis
# Resource figures of the whole unit. Not in CI.
GEN_YOSYS_READ := read_slang -DSYNTHESIS $(RTL_PKG) $(RTL_COMMON) $(GEN_RTL)

synth-gen:
	@mkdir -p $(GEN_BUILD)/synth
	yosys -q -l $(GEN_BUILD)/synth/gen_top.log \
	  -p "$(GEN_YOSYS_READ) --top gen_top; synth_ecp5 -nowidelut -top gen_top; tee -o $(GEN_BUILD)/synth/gen_top.stat stat"
	grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD" $(GEN_BUILD)/synth/gen_top.stat

# ---------------------------------------------------------------- out-of-context timing
# One generator group and the sequencer with its broadcast root, each placed
# and routed alone at the unit budget of 107 MHz. Not in CI.
GEN_OOC      := $(GEN_BUILD)/ooc
GEN_OOC_FREQ := 107
GEN_NEXTPNR  := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
                --placer static --seed 1 --freq $(GEN_OOC_FREQ)

ooc-gen:
	@mkdir -p $(GEN_OOC)
	yosys -q -l $(GEN_OOC)/gen_group_yosys.log \
	  -p "$(GEN_YOSYS_READ) --top gen_group -G GROUP=0; synth_ecp5 -nowidelut -top gen_group -json $(GEN_OOC)/gen_group.json"
	$(GEN_NEXTPNR) --json $(GEN_OOC)/gen_group.json \
	  --report $(GEN_OOC)/gen_group_report.json -l $(GEN_OOC)/gen_group_nextpnr.log
	yosys -q -l $(GEN_OOC)/gen_sequencer_yosys.log \
	  -p "$(GEN_YOSYS_READ) --top gen_sequencer; synth_ecp5 -nowidelut -top gen_sequencer -json $(GEN_OOC)/gen_sequencer.json"
	$(GEN_NEXTPNR) --json $(GEN_OOC)/gen_sequencer.json \
	  --report $(GEN_OOC)/gen_sequencer_report.json -l $(GEN_OOC)/gen_sequencer_nextpnr.log
	@# every clock of both reports must reach the budget, and a report without clocks fails
	set -o pipefail; $(PYTHON) -c "import json, sys; \
	  units = ['gen_group', 'gen_sequencer']; \
	  fmax = {u: json.load(open('$(GEN_OOC)/' + u + '_report.json'))['fmax'] for u in units}; \
	  [print(u, c, round(f['achieved'], 1), 'MHz') for u in units for c, f in fmax[u].items()]; \
	  sys.exit(0 if all(fmax[u] and all(f['achieved'] >= $(GEN_OOC_FREQ) for f in fmax[u].values()) for u in units) else 1)" \
	  | tee $(GEN_OOC)/fmax.txt

# ---------------------------------------------------------------- four-state run
# Icarus run showing no unknown control output after reset. Not in CI because
# Icarus needs about a minute for it.
GEN_XCHECK := $(GEN_BUILD)/xcheck

test-gen-x:
	@mkdir -p $(GEN_XCHECK)
	iverilog -g2012 -o $(GEN_XCHECK)/tb.vvp -s tb_gen_xcheck $(RTL_PKG) $(RTL_COMMON) $(GEN_RTL) \
	  $(GEN_TB)/tb_gen_xcheck.sv 2> $(GEN_XCHECK)/iverilog.log
	set -o pipefail; vvp -n $(GEN_XCHECK)/tb.vvp | tee $(GEN_XCHECK)/good.log
	grep -q "^PASS tb_gen_xcheck" $(GEN_XCHECK)/good.log
	@# an unknown configuration field must be reported
	! vvp -n $(GEN_XCHECK)/tb.vvp +inject_x > $(GEN_XCHECK)/inject_x.log 2>&1
	grep -q "ERROR unknown control output" $(GEN_XCHECK)/inject_x.log
