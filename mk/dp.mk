# ============================================================================
# dp.mk : datapath lint, unit test and out-of-context timing
# ============================================================================
DP_BUILD := $(BUILD)/dp
DP_TB    := tb/unit/dp
DP_VLT   := rtl/dp/datapath.vlt
DP_RTL   := rtl/dp/dp_pkg.sv \
            rtl/dp/delay_bank.sv \
            rtl/dp/element_frontend.sv \
            rtl/dp/interpolator.sv \
            rtl/dp/dp_unit.sv \
            rtl/dp/drop_guard.sv \
            rtl/dp/read_guard.sv \
            rtl/dp/partial_sum_tree.sv \
            rtl/dp/datapath_top.sv

LINT_TARGETS += lint-dp
UNIT_TESTS   += test-dp test-dp-model test-dp-moves test-dp-guard test-dp-stale test-probe-dp

.PHONY: lint-dp test-dp test-dp-model test-dp-moves test-dp-guard test-dp-stale synth-dp ooc-dp

# ---------------------------------------------------------------- lint
lint-dp:
	verilator --lint-only -Wall --top-module datapath_top $(DP_VLT) $(RTL_PKG) $(DP_RTL)
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module tb_datapath \
	  $(DP_VLT) $(RTL_PKG) $(DP_RTL) $(DP_TB)/tb_datapath.sv

# ---------------------------------------------------------------- unit test
DP_TEST := $(DP_BUILD)/test
DP_SIM  := $(DP_TEST)/obj/Vtb_datapath

test-dp:
	$(PYTHON) $(DP_TB)/dp_vectors.py --out $(DP_TEST) --seed 1
	verilator --binary --timing --assert --timescale 1ns/1ps -Wall --top-module tb_datapath \
	  -Mdir $(DP_TEST)/obj -o Vtb_datapath --build-jobs 4 \
	  $(DP_VLT) $(RTL_PKG) $(DP_RTL) $(DP_TB)/tb_datapath.sv > $(DP_TEST)/verilator.log
	set -o pipefail; $(DP_SIM) $$(cat $(DP_TEST)/good.args) | tee $(DP_TEST)/good.log
	@# planted faults, each must be caught by its own check
	! $(DP_SIM) $$(cat $(DP_TEST)/bad_sum.args) > $(DP_TEST)/bad_sum.log 2>&1
	grep -q "MISMATCH tap cycle" $(DP_TEST)/bad_sum.log
	! $(DP_SIM) $$(cat $(DP_TEST)/bad_count.args) > $(DP_TEST)/bad_count.log 2>&1
	grep -q "MISMATCH saturation count" $(DP_TEST)/bad_count.log
	! $(DP_SIM) $$(cat $(DP_TEST)/good.args) $$(cat $(DP_TEST)/collide.args) > $(DP_TEST)/collide.log 2>&1
	grep -q "reads a delay line word on its write edge" $(DP_TEST)/collide.log
	! $(DP_SIM) $$(cat $(DP_TEST)/kept.args) > $(DP_TEST)/kept.log 2>&1
	grep -q "MISMATCH tap cycle" $(DP_TEST)/kept.log
	! $(DP_SIM) $$(cat $(DP_TEST)/all_on.args) > $(DP_TEST)/all_on.log 2>&1
	grep -q "MISMATCH tap cycle" $(DP_TEST)/all_on.log
	@# delay lines and multipliers of one unit must map to DP16KD and MULT18X18D
	yosys -q -l $(DP_TEST)/dp_unit_synth.log -p "read_slang $(RTL_PKG) $(DP_RTL) --top dp_unit; \
	  synth_ecp5 -nowidelut -top dp_unit; tee -q -o $(DP_TEST)/dp_unit_stat.json stat -json"
	$(PYTHON) $(DP_TB)/dp_check.py cells $(DP_TEST)/dp_unit_stat.json DP16KD=8 MULT18X18D=5

test-dp-model:
	$(PYTHON) $(DP_TB)/dp_model_check.py

# ---------------------------------------------------------------- front end across phase moves
DP_MOVES := $(DP_BUILD)/moves

test-dp-moves:
	@mkdir -p $(DP_MOVES)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_frontend_moves -Mdir $(DP_MOVES)/obj -o tb_frontend_moves --build-jobs 4 \
	  $(RTL_PKG) rtl/dp/dp_pkg.sv rtl/gen/gen_slot_timer.sv rtl/dp/delay_bank.sv rtl/dp/element_frontend.sv \
	  rtl/dp/drop_guard.sv $(DP_TB)/tb_frontend_moves.sv > $(DP_MOVES)/build.log 2>&1 || { grep %Error $(DP_MOVES)/build.log; exit 1; }
	set -o pipefail; $(DP_MOVES)/obj/tb_frontend_moves | tee $(DP_MOVES)/run.log
	grep -q '^tb_frontend_moves: 15 runs, 0 failed$$' $(DP_MOVES)/run.log

# The guard over gaps of up to 65,535 slots after a drop, and one planted wrong
# expectation that must fail.
DP_GUARD := $(DP_BUILD)/guard

test-dp-guard:
	@mkdir -p $(DP_GUARD)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wall --top-module tb_drop_guard \
	  -Mdir $(DP_GUARD)/obj -o tb_drop_guard $(DP_VLT) $(RTL_PKG) rtl/dp/drop_guard.sv \
	  $(DP_TB)/tb_drop_guard.sv > $(DP_GUARD)/build.log 2>&1 || { grep %Error $(DP_GUARD)/build.log; exit 1; }
	set -o pipefail; $(DP_GUARD)/obj/tb_drop_guard | tee $(DP_GUARD)/run.log
	grep -q '^tb_drop_guard: 14 passed, 0 failed$$' $(DP_GUARD)/run.log
	$(DP_GUARD)/obj/tb_drop_guard +plant_expect > $(DP_GUARD)/plant.log
	grep -q '^tb_drop_guard: 13 passed, 1 failed$$' $(DP_GUARD)/plant.log

# Frames of taps that read words of an older numbering, against a model of the delay lines,
# and one planted wrong expectation that must fail.
DP_STALE := $(DP_BUILD)/stale

test-dp-stale:
	@mkdir -p $(DP_STALE)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wall --top-module tb_stale_read \
	  -Mdir $(DP_STALE)/obj -o tb_stale_read --build-jobs 4 $(DP_VLT) $(RTL_PKG) $(DP_RTL) \
	  $(DP_TB)/tb_stale_read.sv > $(DP_STALE)/build.log 2>&1 || { grep %Error $(DP_STALE)/build.log; exit 1; }
	set -o pipefail; $(DP_STALE)/obj/tb_stale_read | tee $(DP_STALE)/run.log
	grep -q '^tb_stale_read: 35474 passed, 0 failed$$' $(DP_STALE)/run.log
	$(DP_STALE)/obj/tb_stale_read +plant_expect > $(DP_STALE)/plant.log
	grep -q '^tb_stale_read: 35473 passed, 1 failed$$' $(DP_STALE)/plant.log

# ---------------------------------------------------------------- synthesis and OOC timing
DP_OOC  := $(DP_BUILD)/ooc
DP_FREQ := 107
DP_PNR  := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
           --freq $(DP_FREQ) --placer static --seed 1

synth-dp:
	mkdir -p $(DP_OOC)
	yosys -q -l $(DP_OOC)/datapath_top_synth.log -p "read_slang $(RTL_PKG) $(DP_RTL) --top datapath_top; \
	  synth_ecp5 -nowidelut -top datapath_top; tee -q -o $(DP_OOC)/datapath_top_stat.json stat -json"
	$(PYTHON) $(DP_TB)/dp_check.py cells $(DP_OOC)/datapath_top_stat.json DP16KD=128 MULT18X18D=80

ooc-dp: synth-dp
	yosys -q -l $(DP_OOC)/dp_unit_synth.log -p "read_slang $(RTL_PKG) $(DP_RTL) --top dp_unit; \
	  synth_ecp5 -nowidelut -top dp_unit -json $(DP_OOC)/dp_unit.json; \
	  tee -q -o $(DP_OOC)/dp_unit_stat.json stat -json"
	$(DP_PNR) --json $(DP_OOC)/dp_unit.json --report $(DP_OOC)/dp_unit_report.json \
	  -l $(DP_OOC)/dp_unit_pnr.log > /dev/null 2>&1
	yosys -q -l $(DP_OOC)/partial_sum_tree_synth.log -p "read_slang $(RTL_PKG) $(DP_RTL) --top partial_sum_tree; \
	  synth_ecp5 -nowidelut -top partial_sum_tree -json $(DP_OOC)/partial_sum_tree.json; \
	  tee -q -o $(DP_OOC)/partial_sum_tree_stat.json stat -json"
	$(DP_PNR) --json $(DP_OOC)/partial_sum_tree.json --report $(DP_OOC)/partial_sum_tree_report.json \
	  -l $(DP_OOC)/partial_sum_tree_pnr.log > /dev/null 2>&1
	yosys -q -l $(DP_OOC)/read_guard_synth.log -p "read_slang $(RTL_PKG) $(DP_RTL) --top read_guard; \
	  synth_ecp5 -nowidelut -top read_guard -json $(DP_OOC)/read_guard.json; \
	  tee -q -o $(DP_OOC)/read_guard_stat.json stat -json"
	$(DP_PNR) --json $(DP_OOC)/read_guard.json --report $(DP_OOC)/read_guard_report.json \
	  -l $(DP_OOC)/read_guard_pnr.log > /dev/null 2>&1
	$(PYTHON) $(DP_TB)/dp_check.py cells $(DP_OOC)/dp_unit_stat.json DP16KD=8 MULT18X18D=5
	$(PYTHON) $(DP_TB)/dp_check.py cells $(DP_OOC)/partial_sum_tree_stat.json DP16KD=0 MULT18X18D=0
	$(PYTHON) $(DP_TB)/dp_check.py cells $(DP_OOC)/read_guard_stat.json DP16KD=0 MULT18X18D=0
	$(PYTHON) $(DP_TB)/dp_check.py fmax $(DP_OOC)/dp_unit_report.json $(DP_FREQ)
	$(PYTHON) $(DP_TB)/dp_check.py fmax $(DP_OOC)/partial_sum_tree_report.json $(DP_FREQ)
	$(PYTHON) $(DP_TB)/dp_check.py fmax $(DP_OOC)/read_guard_report.json $(DP_FREQ)
