# ============================================================================
# adc.mk : ADC receiver lint, unit tests and out-of-context timing
# ============================================================================
ADC_BUILD  := $(BUILD)/adc
ADC_TB     := tb/unit/adc
ADC_VLT    := rtl/adc/adc.vlt
ADC_MODELS := sim/ecp5/IDDRX2F.v sim/ecp5/DELAYF.v sim/ecp5/ECLKSYNCB.v \
              sim/ecp5/CLKDIVF.v sim/ecp5/ECLKBRIDGECS.v
ADC_RTL    := rtl/adc/adc_lane.sv \
              rtl/adc/adc_rx.sv \
              rtl/adc/adc_side.sv \
              rtl/adc/adc_capture.sv \
              rtl/adc/adc_sample_side.sv \
              rtl/adc/adc_clock_monitor.sv \
              rtl/adc/adc_spi.sv \
              rtl/adc/adc_wake.sv \
              rtl/adc/adc_dp.sv \
              rtl/adc/adc_top.sv
ADC_COMMON := rtl/common/sync_bit.sv rtl/common/reset_sync.sv
ADC_TBSRC  := $(ADC_TB)/adc_afe_stub.sv $(ADC_TB)/tb_adc.sv
ADC_EYESRC := rtl/adc/adc_lane.sv rtl/adc/adc_rx.sv $(ADC_TB)/tb_adc_eye.sv

LINT_TARGETS += lint-adc
UNIT_TESTS   += test-adc test-adc-pass test-adc-handover

.PHONY: lint-adc test-adc test-adc-pass test-adc-handover ooc-adc area-adc

# ---------------------------------------------------------------- lint
lint-adc:
	verilator --lint-only -Wall --top-module adc_top $(ADC_VLT) $(RTL_PKG) $(ADC_COMMON) \
	  $(ADC_MODELS) $(ADC_RTL)
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module tb_adc \
	  -Wno-BLKSEQ -Wno-INITIALDLY -Wno-ZERODLY -Wno-PROCASSINIT -Wno-UNUSEDSIGNAL \
	  -Wno-SYNCASYNCNET \
	  $(ADC_VLT) $(RTL_PKG) $(ADC_COMMON) $(ADC_MODELS) $(ADC_RTL) $(ADC_TBSRC)
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module tb_adc_eye \
	  -Wno-BLKSEQ -Wno-INITIALDLY -Wno-PROCASSINIT -Wno-UNUSEDSIGNAL \
	  $(ADC_VLT) $(RTL_PKG) $(ADC_COMMON) $(ADC_EYESRC)

# ---------------------------------------------------------------- scan pass length
# Two passes on each grid against the figures of the realignment budget, and one
# planted wrong figure that must fail.
ADC_PASS := $(ADC_BUILD)/pass

test-adc-pass:
	@mkdir -p $(ADC_PASS)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wall -Wno-BLKSEQ -Wno-PINCONNECTEMPTY \
	  --top-module tb_scan_pass -Mdir $(ADC_PASS)/obj -o tb_scan_pass $(ADC_VLT) $(RTL_PKG) $(ADC_COMMON) \
	  rtl/adc/adc_lane.sv rtl/adc/adc_rx.sv $(ADC_TB)/tb_scan_pass.sv > $(ADC_PASS)/build.log 2>&1 \
	  || { grep %Error $(ADC_PASS)/build.log; exit 1; }
	set -o pipefail; $(ADC_PASS)/obj/tb_scan_pass | tee $(ADC_PASS)/run.log
	grep -q '^tb_scan_pass: 2 unshifted and 2 shifted passes, 0 failed$$' $(ADC_PASS)/run.log
	$(ADC_PASS)/obj/tb_scan_pass +plant_expect > $(ADC_PASS)/plant.log
	grep -q '^tb_scan_pass: 2 unshifted and 2 shifted passes, 2 failed$$' $(ADC_PASS)/plant.log

# ---------------------------------------------------------------- index across phase moves
# The slot timer and adc_dp with frames that carry their own REFCLK index, through moves
# of 1 to 3 dp cycles early and back at every decision edge and quiet arrival tick, and
# once with a planted index offset that must fail.
ADC_HANDOVER := $(ADC_BUILD)/handover

test-adc-handover:
	@mkdir -p $(ADC_HANDOVER)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 3 \
	  --top-module tb_adc_handover -Mdir $(ADC_HANDOVER)/obj -o tb_adc_handover $(RTL_PKG) $(ADC_COMMON) \
	  rtl/gen/gen_slot_timer.sv rtl/adc/adc_capture.sv rtl/adc/adc_sample_side.sv rtl/adc/adc_clock_monitor.sv \
	  rtl/adc/adc_spi.sv rtl/adc/adc_wake.sv rtl/adc/adc_dp.sv $(ADC_TB)/tb_adc_handover.sv \
	  > $(ADC_HANDOVER)/build.log 2>&1 || { grep %Error $(ADC_HANDOVER)/build.log; exit 1; }
	$(ADC_HANDOVER)/obj/tb_adc_handover > $(ADC_HANDOVER)/run.log 2>&1
	$(ADC_HANDOVER)/obj/tb_adc_handover +plant_offset=1 > $(ADC_HANDOVER)/plant.log 2>&1
	@summary=$$(grep -E '^tb_adc_handover: 96 moves judged, [0-9]+ failed$$' $(ADC_HANDOVER)/run.log); \
	  plant=$$(grep -E '^tb_adc_handover: 96 moves judged, [0-9]+ failed$$' $(ADC_HANDOVER)/plant.log); \
	  echo "handover: $${summary:-no closing line}"; echo "planted offset: $${plant:-no closing line}"; \
	  test -n "$$plant" && ! echo "$$plant" | grep -q ' 0 failed$$' || { echo "planted offset not caught"; exit 1; }; \
	  echo "$$summary" | grep -q ' 0 failed$$'

# ---------------------------------------------------------------- unit tests
# Three builds: the full one, a fast one for the phase sweep (coarser tap
# scan, shorter waits), and one side's receiver alone on scripted tap maps,
# which is built once more on a planted copy of the receiver.
# Every run must end with PASS, the planted faults with FAILED. Runs go two
# at a time. A known miss passes only while every failure matches its
# pattern, and fails once it passes, so that it is taken off the list.
ADC_SIM_FLAGS := --binary --timing --assert --timescale 1ns/1ps -Wall -Wno-fatal --build-jobs 4 -o Vtb_adc
ADC_FULL := $(ADC_BUILD)/full/Vtb_adc
ADC_FAST := $(ADC_BUILD)/fast/Vtb_adc
ADC_EYE  := $(ADC_BUILD)/eye/Vtb_adc
ADC_EYE7 := $(ADC_BUILD)/eye7/Vtb_adc

# Measured length of the longest eye set, word alignment and verification of
# one round (test align), which the realignment budget holds at 564 word
# clocks. It moves with the RTL.
ADC_ALIGN_WORDS := 553

ADC_RUNS   := full:wake full:late full:nocmd full:dead full:stopped full:timeout full:standby full:worst eye:eyes eye:rescan eye:align:$(ADC_ALIGN_WORDS) \
              eye:crossing fast:sweep:0:4 fast:sweep:4:4 fast:sweep:8:4 fast:sweep:12:4
ADC_PLANTS := full:wake:skew full:nocmd:pipe full:worst:lag full:worst:bound full:worst:whole \
              eye:eyes:drift eye:align:$(ADC_ALIGN_WORDS):figure eye7:crossing:wrap

# Known misses, each with the pattern that every one of its failures must match
# (ADC_MISS_<run> with the colons as dashes). None at present.
ADC_MISSES :=

$(ADC_FULL): $(ADC_RTL) $(ADC_COMMON) $(ADC_MODELS) $(ADC_TBSRC) $(RTL_PKG) $(ADC_VLT)
	mkdir -p $(ADC_BUILD)/full
	verilator $(ADC_SIM_FLAGS) --top-module tb_adc -Mdir $(ADC_BUILD)/full $(ADC_VLT) $(RTL_PKG) \
	  $(ADC_COMMON) $(ADC_MODELS) $(ADC_RTL) $(ADC_TBSRC) > $(ADC_BUILD)/full/verilator.log 2>&1 \
	  || (grep -A3 "%Error" $(ADC_BUILD)/full/verilator.log; false)

$(ADC_FAST): $(ADC_RTL) $(ADC_COMMON) $(ADC_MODELS) $(ADC_TBSRC) $(RTL_PKG) $(ADC_VLT)
	mkdir -p $(ADC_BUILD)/fast
	verilator $(ADC_SIM_FLAGS) --top-module tb_adc -GFAST=1 -Mdir $(ADC_BUILD)/fast $(ADC_VLT) \
	  $(RTL_PKG) $(ADC_COMMON) $(ADC_MODELS) $(ADC_RTL) $(ADC_TBSRC) > $(ADC_BUILD)/fast/verilator.log 2>&1 \
	  || (grep -A3 "%Error" $(ADC_BUILD)/fast/verilator.log; false)

# the eye testbench keeps the binary name, so that one runner serves all three
$(ADC_EYE): $(ADC_EYESRC) $(ADC_COMMON) $(RTL_PKG) $(ADC_VLT)
	mkdir -p $(ADC_BUILD)/eye
	verilator $(ADC_SIM_FLAGS) --top-module tb_adc_eye -Mdir $(ADC_BUILD)/eye $(ADC_VLT) $(RTL_PKG) \
	  $(ADC_COMMON) $(ADC_EYESRC) > $(ADC_BUILD)/eye/verilator.log 2>&1 \
	  || (grep -A3 "%Error" $(ADC_BUILD)/eye/verilator.log; false)

# The planted copy adds up the crossing tap in seven bits, so that a centre
# past the last tap of the grid wraps to its first tap.
$(ADC_EYE7): $(ADC_EYESRC) $(ADC_COMMON) $(RTL_PKG) $(ADC_VLT)
	mkdir -p $(ADC_BUILD)/eye7
	sed "/tap_on = (({1'b0, centre}/c\    tap_on = {1'b0, 7'(((centre + 7'(TAP_STEP - 1 - first)) & ~7'(TAP_STEP - 1)) | 7'(first))};" \
	  rtl/adc/adc_rx.sv > $(ADC_BUILD)/eye7/adc_rx.sv
	! cmp -s rtl/adc/adc_rx.sv $(ADC_BUILD)/eye7/adc_rx.sv
	verilator $(ADC_SIM_FLAGS) --top-module tb_adc_eye -Mdir $(ADC_BUILD)/eye7 $(ADC_VLT) $(RTL_PKG) \
	  $(ADC_COMMON) rtl/adc/adc_lane.sv $(ADC_BUILD)/eye7/adc_rx.sv $(ADC_TB)/tb_adc_eye.sv \
	  > $(ADC_BUILD)/eye7/verilator.log 2>&1 || (grep -A3 "%Error" $(ADC_BUILD)/eye7/verilator.log; false)

# Two more planted copies of the receiver, each judged by an assertion of the
# engine's own flops rather than by a check of the testbench: one drops lane 0
# from the engine's scan set copy, the other takes the REPORT flop a cycle early.
ADC_FLOP_PLANTS      := copy report
ADC_PLANT_SED_copy   := s/scan_set_copy <= scan_set;/scan_set_copy <= scan_set \& ~(LANES+1)'(1);/
ADC_PLANT_SED_report := /report_take  <=/s/COUNT_BITS'(1)/COUNT_BITS'(2)/
ADC_PLANT_MSG_copy   := the engine's scan set copy is stale
ADC_PLANT_MSG_report := report_take is not the REPORT state

$(ADC_BUILD)/plant-%/Vtb_adc: $(ADC_EYESRC) $(ADC_COMMON) $(RTL_PKG) $(ADC_VLT)
	mkdir -p $(ADC_BUILD)/plant-$*
	sed "$(ADC_PLANT_SED_$*)" rtl/adc/adc_rx.sv > $(ADC_BUILD)/plant-$*/adc_rx.sv
	! cmp -s rtl/adc/adc_rx.sv $(ADC_BUILD)/plant-$*/adc_rx.sv
	verilator $(ADC_SIM_FLAGS) --top-module tb_adc_eye -Mdir $(ADC_BUILD)/plant-$* $(ADC_VLT) $(RTL_PKG) \
	  $(ADC_COMMON) rtl/adc/adc_lane.sv $(ADC_BUILD)/plant-$*/adc_rx.sv $(ADC_TB)/tb_adc_eye.sv \
	  > $(ADC_BUILD)/plant-$*/verilator.log 2>&1 || (grep -A3 "%Error" $(ADC_BUILD)/plant-$*/verilator.log; false)

define adc_flop_plant
	@log=$(ADC_BUILD)/plant-$(1)/run.log; \
	  if timeout 900 $(ADC_BUILD)/plant-$(1)/Vtb_adc +test=eyes > $$log 2>&1; then \
	    echo "planted $(1) not caught, the run passed"; exit 1; fi; \
	  grep -q "Assertion failed.*$(ADC_PLANT_MSG_$(1))" $$log \
	    || { echo "planted $(1) not caught by its assertion"; tail -3 $$log; exit 1; }; \
	  echo "caught plant-$(1): $$(grep -m1 'Assertion failed' $$log)"

endef

test-adc: $(ADC_FULL) $(ADC_FAST) $(ADC_EYE) $(ADC_EYE7) $(ADC_FLOP_PLANTS:%=$(ADC_BUILD)/plant-%/Vtb_adc)
	rm -rf $(ADC_BUILD)/runs
	mkdir -p $(ADC_BUILD)/runs
	printf '%s\n' $(ADC_RUNS) | xargs -P 2 -I{} $(SHELL) $(ADC_TB)/run_case.sh $(ADC_BUILD) {}
	printf '%s\n' $(ADC_PLANTS) | xargs -P 2 -I{} $(SHELL) $(ADC_TB)/run_case.sh $(ADC_BUILD) {}
	$(foreach run,$(ADC_MISSES),$(SHELL) $(ADC_TB)/run_case.sh $(ADC_BUILD) $(run) '$(ADC_MISS_$(subst :,-,$(run)))' &&) true
	cat $(ADC_BUILD)/runs/*.summary
	$(foreach plant,$(ADC_FLOP_PLANTS),$(call adc_flop_plant,$(plant)))

# ---------------------------------------------------------------- out-of-context timing (not in CI)
# The capture primitives need their pads, so each side's adc clock logic and
# the dp side are placed alone without them. nextpnr stops on a missed
# target, so its result is judged from the log afterwards.
ADC_OOC     := $(ADC_BUILD)/ooc
ADC_ECP5_BB := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
ADC_PNR     := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed 1

ooc-adc:
	mkdir -p $(ADC_OOC)
	rm -f $(ADC_OOC)/*_pnr.log
	yosys -q -l $(ADC_OOC)/rx_left_synth.log -p "read_slang $(RTL_PKG) $(ADC_COMMON) $(ADC_RTL) \
	  -v $(ADC_ECP5_BB) --top adc_rx -G LANES=18; synth_ecp5 -nowidelut -top adc_rx \
	  -json $(ADC_OOC)/rx_left.json; tee -q -o $(ADC_OOC)/rx_left_stat.txt stat"
	-$(ADC_PNR) --freq 160 --json $(ADC_OOC)/rx_left.json --report $(ADC_OOC)/rx_left_report.json \
	  -l $(ADC_OOC)/rx_left_pnr.log > /dev/null 2>&1
	yosys -q -l $(ADC_OOC)/rx_right_synth.log -p "read_slang $(RTL_PKG) $(ADC_COMMON) $(ADC_RTL) \
	  -v $(ADC_ECP5_BB) --top adc_rx -G LANES=14; synth_ecp5 -nowidelut -top adc_rx \
	  -json $(ADC_OOC)/rx_right.json; tee -q -o $(ADC_OOC)/rx_right_stat.txt stat"
	-$(ADC_PNR) --freq 160 --json $(ADC_OOC)/rx_right.json --report $(ADC_OOC)/rx_right_report.json \
	  -l $(ADC_OOC)/rx_right_pnr.log > /dev/null 2>&1
	yosys -q -l $(ADC_OOC)/dp_synth.log -p "read_slang $(RTL_PKG) $(ADC_COMMON) $(ADC_RTL) \
	  -v $(ADC_ECP5_BB) --top adc_dp; synth_ecp5 -nowidelut -top adc_dp \
	  -json $(ADC_OOC)/dp.json; tee -q -o $(ADC_OOC)/dp_stat.txt stat"
	-$(ADC_PNR) --freq 107 --json $(ADC_OOC)/dp.json --report $(ADC_OOC)/dp_report.json \
	  -l $(ADC_OOC)/dp_pnr.log > /dev/null 2>&1
	yosys -q -l $(ADC_OOC)/top_synth.log -p "read_slang $(RTL_PKG) $(ADC_COMMON) $(ADC_RTL) \
	  -v $(ADC_ECP5_BB) --top adc_top; synth_ecp5 -nowidelut -top adc_top; \
	  tee -q -o $(ADC_OOC)/top_stat.txt stat"
	$(PYTHON) $(ADC_TB)/adc_fmax.py $(ADC_OOC)/rx_left_pnr.log 160
	$(PYTHON) $(ADC_TB)/adc_fmax.py $(ADC_OOC)/rx_right_pnr.log 160
	$(PYTHON) $(ADC_TB)/adc_fmax.py $(ADC_OOC)/dp_pnr.log 107
	grep -E "LUT4|CCU2C|TRELLIS_FF|DPR16X4|DELAYF|IDDRX2F|ECLK|CLKDIVF" $(ADC_OOC)/top_stat.txt

# ---------------------------------------------------------------- cells per module (not in CI)
# The hierarchy is kept, so the figures miss the optimization across module
# boundaries that the flat synthesis of ooc-adc and of the whole design makes.
area-adc:
	mkdir -p $(ADC_OOC)
	yosys -q -l $(ADC_OOC)/area_synth.log -p "read_slang $(RTL_PKG) $(ADC_COMMON) $(ADC_RTL) \
	  -v $(ADC_ECP5_BB) --top adc_top --keep-hierarchy; synth_ecp5 -nowidelut -noflatten -top adc_top; \
	  tee -q -o $(ADC_OOC)/area_stat.txt stat"
	$(PYTHON) $(ADC_TB)/adc_area.py $(ADC_OOC)/area_stat.txt
