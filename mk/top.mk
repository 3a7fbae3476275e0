# ============================================================================
# top.mk : top-level testbench lint, build and scenarios
# ============================================================================
TOP_BUILD  := $(BUILD)/top
TOP_LOGS   := $(TOP_BUILD)/runs
TOP_MODELS := tb/models/afe_model.sv tb/models/sdram_model.sv tb/models/qspi_host.sv \
              tb/models/link_receiver.sv
TOP_TB     := tb/top/copy_monitor.sv tb/top/tb_top.sv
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

.PHONY: lint-top test-top-models test-top test-top-reach-wait test-top-long test-top-load test-top-icarus top-build \
        top-build-dual top-build-long top-build-load

# ---------------------------------------------------------------- lint
lint-top:
	$(TOP_LINT) --top-module afe_model $(RTL_PKG) tb/models/afe_model.sv
	$(TOP_LINT) --top-module sdram_model $(RTL_PKG) tb/models/sdram_model.sv
	$(TOP_LINT) --top-module qspi_host -Wno-UNDRIVEN $(RTL_PKG) tb/models/qspi_host.sv
	$(TOP_LINT) --top-module link_receiver $(RTL_PKG) tb/models/link_receiver.sv
	$(TOP_LINT) --top-module EHXPLLL -sv $(TOP_PLL)
	$(TOP_LINT) --top-module sdram_model_check tb/models/sdram_model.sv tb/models/sdram_model_check.sv
	$(TOP_LINT) --top-module copy_monitor $(RTL_PKG) tb/top/copy_monitor.sv

# ---------------------------------------------------------------- model self-test
# Clean traffic must pass and every planted timing violation must be reported.
# The read words are checked with no round trip and with the 7 ns of the
# top-level testbench, in both simulators, because with 7 ns the pin delay is
# longer than a clock period, which is where Icarus and Verilator gave
# different words.
MODEL_ROUND_TRIPS := 0 7

test-top-models:
	@mkdir -p $(TOP_BUILD)/models
	$(TOP_VLT) --top-module sdram_model_check -Mdir $(TOP_BUILD)/models -o sdram_model_check \
	  tb/models/sdram_model.sv tb/models/sdram_model_check.sv > $(TOP_BUILD)/models/build.log 2>&1
	iverilog -g2012 -s sdram_model_check -o $(TOP_BUILD)/models/sdram_model_check.vvp \
	  tb/models/sdram_model.sv tb/models/sdram_model_check.sv > $(TOP_BUILD)/models/icarus.log 2>&1
	set -e; for trip in $(MODEL_ROUND_TRIPS); do \
	  $(TOP_BUILD)/models/sdram_model_check +verilator+quiet +sdram_round_trip_ns=$$trip \
	    > $(TOP_BUILD)/models/verilator_$$trip.log 2>&1 || { tail -5 $(TOP_BUILD)/models/verilator_$$trip.log; exit 1; }; \
	  vvp -n $(TOP_BUILD)/models/sdram_model_check.vvp +sdram_round_trip_ns=$$trip \
	    > $(TOP_BUILD)/models/icarus_$$trip.log 2>&1 || { tail -5 $(TOP_BUILD)/models/icarus_$$trip.log; exit 1; }; \
	  for sim in verilator icarus; do \
	    summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TOP_BUILD)/models/$${sim}_$$trip.log | tail -1); \
	    echo "$$sim, round trip $$trip ns: $${summary:-no closing line}"; \
	    echo "$$summary" | grep -q ' 0 failed$$'; \
	  done; \
	done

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

# drifting and offset clocks
TOP_RUN_drift_within      := single +case=$(TOP_CASES)/short +scenario=drift +drift_ps=200 +drift_rate=1
TOP_RUN_drift_alarm       := single +case=$(TOP_CASES)/short +scenario=drift_alarm +drift_ps=25000 +drift_rate=100
TOP_RUN_host_irregular    := single +case=$(TOP_CASES)/short +scenario=host_during_fetch +rewrite_records=1 \
                             +split_stream=1 +cs_gap_ns=200 +sck_pause_ns=30
TOP_RUN_host_slow         := single +case=$(TOP_CASES)/short +scenario=host_during_fetch +rewrite_records=1 \
                             +split_stream=1 +cs_gap_ns=300 +sck_pause_ns=60 +sck_ns=37
TOP_RUN_link_phase        := single +case=$(TOP_CASES)/short +scenario=short +link_phase_ns=2.5
TOP_RUN_link_phase_late   := single +case=$(TOP_CASES)/short +scenario=short +link_phase_ns=37.1

# every reset alone, in mid-traffic
TOP_RUN_mem_reset         := single +case=$(TOP_CASES)/short +scenario=mem_reset
TOP_RUN_adc_reset         := single +case=$(TOP_CASES)/short +scenario=adc_reset
TOP_RUN_sys_lock          := single +case=$(TOP_CASES)/short +scenario=sys_lock
TOP_RUN_reset_n           := single +case=$(TOP_CASES)/short +scenario=reset_n +tail_triggers=10
TOP_RUN_table_lost_during_load := single +case=$(TOP_CASES)/short +scenario=table_lost_during_load \
                             +tail_triggers=10
TOP_RUN_cs_cut            := single +case=$(TOP_CASES)/short +scenario=cs_cut

# stalls, errors and the table load rate
TOP_RUN_fifo_full         := single +case=$(TOP_CASES)/short +scenario=fifo_full
TOP_RUN_early             := single +case=$(TOP_CASES)/early +scenario=early
TOP_RUN_lane_error        := single +case=$(TOP_CASES)/lane_error +scenario=lane_error
TOP_RUN_load              := single +case=$(TOP_CASES)/load +scenario=load +load_records=2

# TRIG off its REFCLK edge
TOP_RUN_phase_move        := single +case=$(TOP_CASES)/phase_move +scenario=phase_move
TOP_RUN_phase_move_back   := single +case=$(TOP_CASES)/phase_move_back +scenario=phase_move_back
TOP_RUN_arm_phase_move    := single +case=$(TOP_CASES)/arm_phase_move +scenario=arm_phase_move
TOP_RUN_phase_move_back_line := single +case=$(TOP_CASES)/phase_move_back_line +scenario=phase_move_back_line \
                             +move_epoch_slot=4
TOP_RUN_phase_move_slot12 := single +case=$(TOP_CASES)/phase_move +scenario=phase_move +move_epoch_slot=12
TOP_RUN_saturation_hold   := single +case=$(TOP_CASES)/saturation_hold +scenario=saturation_hold

# TRIG two and three dp cycles off, with a line running across the move. The _edge3 cases put
# the arrival on tick e + 1, so a TRIG halfway between two edges is counted on the later one.
TOP_RUN_phase_move_early2_line := single +case=$(TOP_CASES)/phase_move_early2_line \
                                  +scenario=phase_move_back_line +move_epoch_slot=4
TOP_RUN_phase_move_early3_line := single +case=$(TOP_CASES)/phase_move_early3_line \
                                  +scenario=phase_move_back_line +move_epoch_slot=4
TOP_RUN_phase_move_back2_line := single +case=$(TOP_CASES)/phase_move_back2_line \
                                 +scenario=phase_move_back_line +move_epoch_slot=4
TOP_RUN_phase_move_back3_line := single +case=$(TOP_CASES)/phase_move_back3_line \
                                 +scenario=phase_move_back_line +move_epoch_slot=4
TOP_RUN_phase_move_forward3_line := single +case=$(TOP_CASES)/phase_move_forward3_line \
                                    +scenario=phase_move_back_line +move_epoch_slot=4
TOP_RUN_phase_move_early2_line_edge3 := single +case=$(TOP_CASES)/phase_move_early2_line_edge3 \
                                        +scenario=phase_move_back_line +move_epoch_slot=4
TOP_RUN_phase_move_back2_line_edge3 := single +case=$(TOP_CASES)/phase_move_back2_line_edge3 \
                                       +scenario=phase_move_back_line +move_epoch_slot=4
TOP_RUN_phase_move_back3_line_edge3 := single +case=$(TOP_CASES)/phase_move_back3_line_edge3 \
                                       +scenario=phase_move_back_line +move_epoch_slot=4

# dynamic receive aperture
TOP_RUN_aperture_lines         := single +case=$(TOP_CASES)/aperture_lines +scenario=aperture
TOP_RUN_aperture_phase_move    := single +case=$(TOP_CASES)/aperture_phase_move +scenario=aperture
TOP_RUN_aperture_dp_reset      := single +case=$(TOP_CASES)/aperture_dp_reset +scenario=aperture
TOP_RUN_aperture_block3        := single +case=$(TOP_CASES)/aperture_block3 +scenario=aperture +stream_event=3
TOP_RUN_aperture_enable_switch := single +case=$(TOP_CASES)/aperture_enable_switch +scenario=aperture

TOP_CI_RUNS := short link_reset dp_reset link_lock underrun first_fetch ecc host_during_fetch \
               lane_skew first_access two_modules train_window drift_within drift_alarm \
               host_irregular host_slow link_phase link_phase_late mem_reset adc_reset sys_lock \
               reset_n table_lost_during_load cs_cut fifo_full early lane_error load phase_move \
               phase_move_back arm_phase_move saturation_hold aperture_lines aperture_phase_move \
               aperture_dp_reset aperture_block3 aperture_enable_switch

# a move back inside a running line, and a move onto the longest grid search
TOP_CI_RUNS += phase_move_back_line phase_move_slot12

# moves of two and three dp cycles with a line running across them
TOP_CI_RUNS += phase_move_early2_line phase_move_early3_line phase_move_back2_line phase_move_back3_line \
               phase_move_forward3_line phase_move_early2_line_edge3 phase_move_back2_line_edge3 \
               phase_move_back3_line_edge3

# LATENCY at both ends of the corner tile table (LATENCY_MIN and LATENCY_MAX), and writes above the clamp of the register.
# The frames of a case do not depend on LATENCY, only their link slots do, so the latency_max
# case runs at LATENCY_MAX, the largest LATENCY of the corner tile table. The clamp run needs
# its own case, because taps of the corner tile table before the zero law read replaced
# delay-line words at the clamp.
LATENCY_MAX   ?= 2035
LATENCY_MIN   ?= 86
LATENCY_CLAMP := 2074

TOP_RUN_latency_max   := single +case=$(TOP_CASES)/latency_max +scenario=latency +latency=$(LATENCY_MAX)
TOP_RUN_latency_min   := single +case=$(TOP_CASES)/latency_min +scenario=latency +latency=$(LATENCY_MIN)
TOP_RUN_latency_clamp := single +case=$(TOP_CASES)/latency_clamp +scenario=latency_clamp +latency=$(LATENCY_CLAMP)

# PLL_SYS lock loss with its outputs stopped or slowed, so that clk_mem cannot time it. 150 us
# is well beyond the 61.8 us after the last refresh that keeps the table, and beyond the 102.4 us
# after it at which the SDRAM model takes rows as decayed. 20 us stays well inside the limit
# even when the last refresh came a whole refresh gap (7.80 us) before the loss.
# The table is loaded again after the last line before it has ended, and that line end starts
# a fetch which the new fetches of events 0 and 1 must wait for. The two triggers after the
# load therefore come before the table is armed again, and only a fifth tail trigger gives a
# line that must be valid.
TOP_RUN_lock_loss_long  := single +case=$(TOP_CASES)/short +scenario=lock_loss +loss_us=150 +loss_clock=0 \
                           +stream_records=0 +tail_triggers=5 +tail_gap=3000
TOP_RUN_lock_loss_short := single +case=$(TOP_CASES)/short +scenario=lock_loss +loss_us=20 +loss_clock=8

TOP_CI_RUNS += latency_max latency_min latency_clamp lock_loss_long lock_loss_short

# ---------------------------------------------------------------- taps before the trigger slot
# Lines whose first taps read up to 21 samples before their trigger slot, triggered at phase
# moves of one dp cycle that renumber, keep or clear the take of the trigger slot, and first
# after a dp reset. Every frame must be exact, or invalid only where a tap reads a word
# written before the move.
TOP_RUN_reach_move     := single +case=$(TOP_CASES)/reach_move +scenario=move_reach
TOP_RUN_reach_cleared  := single +case=$(TOP_CASES)/reach_cleared +scenario=move_reach

# The COMMAND write is placed so that the first trigger after the dp reset cuts the slot to
# one cycle, and at DECISION_EDGE 3 to three cycles. Both sides arrive on tick 2 at DECISION_EDGE 2
# and on tick 3 at DECISION_EDGE 3 of the free-running phase before it, and both handovers clear
# the take of the trigger slot. Each run fails if its trigger meets another cut.
TOP_RUN_reach_dp_reset       := single +case=$(TOP_CASES)/reach_dp_reset +scenario=move_reach \
                                +dp_reset_delay_ns=12.5 +reset_cut=1
TOP_RUN_reach_dp_reset_edge3 := single +case=$(TOP_CASES)/reach_dp_reset_edge3 +scenario=move_reach \
                                +reset_cut=3

# The dp reset begins while the element front end holds a sample back after the cut of trigger 0,
# and the first trigger after it cuts the slot to three cycles. A front end that kept that wait
# through the reset would drop the strobe of the move back that follows, which renumbers, and a
# frame that reads only that strobe's word and later ones would be invalid. The run fails if the
# reset or the first trigger meets another state.
TOP_RUN_reach_dp_reset_wait  := single +case=$(TOP_CASES)/reach_dp_reset_wait +scenario=move_reach \
                                +reset_cut=3 +reset_wait=1

# A dp reset with the AFEs in standby, the frame toggles of both sides stopped at 1 and at 0
TOP_RUN_standby_capture      := single +case=$(TOP_CASES)/short +scenario=standby_capture +standby_toggle=1
TOP_RUN_standby_capture_low  := single +case=$(TOP_CASES)/short +scenario=standby_capture +standby_toggle=0

TOP_CI_RUNS += reach_move reach_cleared reach_dp_reset reach_dp_reset_edge3 reach_dp_reset_wait standby_capture \
               standby_capture_low

# ---------------------------------------------------------------- buffer release at the largest LATENCY
# Lines at the minimum spacing with LATENCY 2P - n + 17, where trigger k+2 comes one slot after
# line k releases its buffer half, and the same 1,200-sample case one below the limit.
TOP_RUN_spacing_limit       := single +case=$(TOP_CASES)/spacing_limit +scenario=events
TOP_RUN_spacing_limit_below := single +case=$(TOP_CASES)/spacing_limit +scenario=events +latency=1408
TOP_RUN_spacing_limit_1500  := single +case=$(TOP_CASES)/spacing_limit_1500 +scenario=events

TOP_CI_RUNS += spacing_limit spacing_limit_below spacing_limit_1500

# ---------------------------------------------------------------- wake after a training time-out
# Three variants each of a time-out while one bit clock stays stopped and of a training time-out
# with a stuck lane, each followed by a wake with no host access, before the short scan.
TOP_RUN_wake_clock_timeout := single +case=$(TOP_CASES)/short +scenario=wake_clock_timeout +timeout_us=6000
TOP_RUN_wake_train_timeout := single +case=$(TOP_CASES)/short +scenario=wake_train_timeout +timeout_us=6000

TOP_CI_RUNS += wake_clock_timeout wake_train_timeout

# Each run passes only with exit code 0 and a closing line with 0 failed. A known miss
# is set as TOP_MISS_name to the pattern that every one of its failures must match, and
# is listed with its cause among the known issues of the README. It passes only with a
# closing line and every FAIL line matching its pattern, and fails once it passes, so
# that it is taken off the list.
top-run-%:
	@mkdir -p $(TOP_LOGS)
	@set -- $(TOP_RUN_$*); test -n "$$1" || { echo "$*: no such run"; exit 1; }; \
	  bin=$(TOP_BUILD)/$$1/tb_top; shift; \
	  start=$$(date +%s); $$bin +verilator+quiet "$$@" > $(TOP_LOGS)/$*.log 2>&1; rc=$$?; \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TOP_LOGS)/$*.log | tail -1); \
	  echo "$*: $${summary:-no closing line}, exit $$rc, $$(( $$(date +%s) - start )) s"; \
	  miss='$(TOP_MISS_$*)'; \
	  if test -z "$$miss"; then \
	    test $$rc -eq 0 && echo "$$summary" | grep -q ' 0 failed$$'; \
	  elif test $$rc -eq 0 && echo "$$summary" | grep -q ' 0 failed$$'; then \
	    echo "$*: known miss now passes, take it off the list"; exit 1; \
	  else \
	    test -n "$$summary" && ! grep ' FAIL ' $(TOP_LOGS)/$*.log | grep -qvE "$$miss" \
	      && echo "$*: known miss, every failure matches '$$miss'"; \
	  fi

test-top: top-build top-build-dual
	$(MAKE) --no-print-directory -k $(addprefix top-run-,$(TOP_CI_RUNS))

# the dp reset with a sample held back in the front end alone, the check of a planted fault
test-top-reach-wait: top-build
	$(MAKE) --no-print-directory top-run-reach_dp_reset_wait

# full-length lines at the 4.9 kHz pulse rate, outside CI
TOP_RUN_long := long +case=$(TOP_CASES)/long +scenario=long +timeout_us=100000
TOP_RUN_long_aperture := long +case=$(TOP_CASES)/long_aperture +scenario=long +timeout_us=100000

top-build-long:
	@mkdir -p $(TOP_BUILD)/long
	$(TOP_VLT) --top-module tb_top -GMAX_SAMPLES=262144 -GMAX_FRAMES=262144 -Mdir $(TOP_BUILD)/long \
	  -o tb_top $(TOP_RTL) -sv $(TOP_SIMLIB) $(TOP_MODELS) $(TOP_TB) > $(TOP_BUILD)/long/build.log 2>&1 \
	  || { grep -E "%Error" $(TOP_BUILD)/long/build.log | head -20; exit 1; }

test-top-long: top-build-long
	$(MAKE) --no-print-directory -k top-run-long top-run-long_aperture

# The full 1,024-event table load at 4.9 kHz, outside CI, once with the aperture bit clear and
# once set. The AFEs sleep during the load, and the simulator is compiled at -O2, which took 1.3
# times less CPU than the default -Os. Coverage runs fewer records (LOAD_FULL_RECORDS).
LOAD_FULL_RECORDS ?= 1024
TOP_RUN_load_full := load +case=$(TOP_CASES)/load +scenario=load +load_records=$(LOAD_FULL_RECORDS) \
                     +load_standby=1 +timeout_us=600000
TOP_RUN_load_aperture_full := load +case=$(TOP_CASES)/load_aperture +scenario=load \
                     +load_records=$(LOAD_FULL_RECORDS) +load_standby=1 +timeout_us=600000

top-build-load:
	@mkdir -p $(TOP_BUILD)/load
	$(TOP_VLT) -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" --top-module tb_top -GMAX_TRIGS=4096 -GMAX_FRAMES=262144 \
	  -Mdir $(TOP_BUILD)/load -o tb_top $(TOP_RTL) -sv $(TOP_SIMLIB) $(TOP_MODELS) $(TOP_TB) > $(TOP_BUILD)/load/build.log 2>&1 \
	  || { grep -E "%Error" $(TOP_BUILD)/load/build.log | head -20; exit 1; }

test-top-load: top-build-load
	$(MAKE) --no-print-directory -k top-run-load_full top-run-load_aperture_full

# Four-state runs in Icarus, outside CI: the short scan, and aperture_lines for the aperture logic
# with elements turning on mid-line and a tree pair half on. Each run passes only with exit code
# 0, a closing line with 0 failed, a control-output line with 0 unknown whose checks start at most
# one dp cycle (12.5 ns) after RESET_N, and no assertion error, because Icarus reports a failed
# assertion without stopping. The aperture run takes its records by backdoor, which saves the
# 350 us record stream that the short run already makes, so it ends before the short run.
ICARUS_DIR          := $(TOP_BUILD)/icarus
ICARUS_RUN_short    := +case=$(TOP_CASES)/short +scenario=short
ICARUS_RUN_aperture := +case=$(TOP_CASES)/aperture_lines +scenario=aperture +stream_records=0
ICARUS_ARGS ?=

.PHONY: icarus-build

test-top-icarus: icarus-build
	$(MAKE) --no-print-directory -k icarus-run-short icarus-run-aperture

icarus-build:
	@mkdir -p $(ICARUS_DIR)
	iverilog -g2012 -s tb_top -o $(ICARUS_DIR)/tb_top.vvp \
	  $(TOP_RTL) $(TOP_SIMLIB) $(TOP_MODELS) $(TOP_TB) > $(ICARUS_DIR)/build.log 2>&1 \
	  || { grep -v sorry $(ICARUS_DIR)/build.log | head -20; exit 1; }

icarus-run-%:
	@test -n "$(ICARUS_RUN_$*)" || { echo "icarus $*: no such run"; exit 1; }; \
	  log=$(ICARUS_DIR)/$*.log; start=$$(date +%s); \
	  vvp -n $(ICARUS_DIR)/tb_top.vvp $(ICARUS_RUN_$*) $(ICARUS_ARGS) > $$log 2>&1; rc=$$?; \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -1); \
	  control=$$(grep -E 'control outputs checked' $$log | tail -1 | sed -E 's/^[0-9]+ //'); \
	  errors=$$(grep -c '^ERROR' $$log); \
	  echo "icarus $*: $${summary:-no closing line}, exit $$rc, $$errors assertion errors, $$(( $$(date +%s) - start )) s"; \
	  echo "icarus $* control: $${control:-no control-output line}"; \
	  start_ns=$$(echo "$$control" | sed -nE 's/.*checked from ([0-9.]+) ns after RESET_N.*/\1/p'); \
	  test $$rc -eq 0 && echo "$$summary" | grep -q ' 0 failed$$' && echo "$$control" | grep -q ', 0 unknown$$' \
	    && test -n "$$start_ns" && awk "BEGIN { exit !($$start_ns <= 12.5) }" && test $$errors -eq 0
