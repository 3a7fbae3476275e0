# ============================================================================
# flow.mk : synthesis, packing and place and route
# ============================================================================
YOSYS_DATDIR := $(shell yosys-config --datdir 2>/dev/null)
ECP5_BB      := $(YOSYS_DATDIR)/ecp5/cells_bb.v
DEVICE_FLAGS := --85k --package CABGA554 --speed 8
LPF          := constr/bf_top.lpf

RTL_UNIT_DIRS := rtl/adc rtl/gen rtl/dp rtl/link rtl/mem rtl/host
RTL_UNIT_PKGS := $(sort $(foreach dir,$(RTL_UNIT_DIRS),$(wildcard $(dir)/*_pkg.sv)))
RTL_UNITS     := $(RTL_UNIT_PKGS) $(filter-out $(RTL_UNIT_PKGS),$(sort $(foreach dir,$(RTL_UNIT_DIRS),$(wildcard $(dir)/*.sv))))
RTL_VLT       := $(sort $(foreach dir,$(RTL_UNIT_DIRS),$(wildcard $(dir)/*.vlt)))
RTL_TOP      := rtl/top/stream_register.sv rtl/top/clock_reset.sv rtl/top/bf_top.sv
RTL_ALL      := $(RTL_PKG) $(RTL_COMMON) $(RTL_UNITS) $(RTL_TOP)

SYNTH_DIR    := $(BUILD)/synth
PNR_DIR      := $(BUILD)/pnr
SEED         ?= 1
ROUTER       ?= router2
SEEDS        ?= 1 2 3 4

.PHONY: synth pack pnr seeds bitstream lint-top-rtl

# ---------------------------------------------------------------- lint of the whole design
LINT_TARGETS += lint-top-rtl
lint-top-rtl:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --timescale 1ns/1ps --top-module bf_top \
	  flow/top_lint.vlt $(RTL_VLT) $(RTL_ALL) $(wildcard sim/ecp5/*.v)

# ---------------------------------------------------------------- synthesis
# A stage is redone when the content of its inputs changes, not their dates,
# so a build folder kept across fresh checkouts stays valid.
synth: $(SYNTH_DIR)/bf_top.json

# The broadcast copies of the generator bus, the per-unit tag pipelines of
# the datapath, the per-side divider controls of the ADC, and every register
# named *_copy (the unit copies of the dp reset, the per-side copies of the
# slot phase, sample index and test pattern choice, the per-quadrant copies
# of the sample index) are equal registers by design. They are kept, because
# merged into one they would drive both halves of the die from a single
# flip-flop. The originals of the phase, index and lane counter copies are
# kept as well: a kept register absorbs an equal register that is not kept,
# and would then drive that register's loads too.
KEEP_COPIES  := c:\$$driver\$$*local_bus* c:\$$driver\$$gen.sequencer.bus* c:\$$driver\$$datapath.*tag* \
                c:\$$driver\$$adc.dp.wake.divider_reset* c:\$$driver\$$adc.dp.wake.eclk_stop* \
                c:\$$driver\$$adc.dp.wake.fabric_reset* c:\$$driver\$$*_copy* \
                c:\$$driver\$$gen.sequencer.slot_timer.phase* c:\$$driver\$$adc.dp.index_next* \
                c:\$$driver\$$adc.dp.sample_index* \
                c:\$$driver\$$adc.*.receiver.write_address* c:\$$driver\$$adc.*.receiver.frame_count*

SYNTH_SCRIPT := read_slang -v $(ECP5_BB) $(RTL_ALL) --top bf_top; \
                setattr -set keep 1 $(KEEP_COPIES); \
                synth_ecp5 -top bf_top -nowidelut -json $(SYNTH_DIR)/bf_top.json.tmp; \
                tee -o $(SYNTH_DIR)/stat.txt stat

$(SYNTH_DIR)/inputs.sha: FORCE
	@mkdir -p $(SYNTH_DIR)
	@{ sha256sum $(RTL_ALL); echo "$(SYNTH_SCRIPT)"; } > $@.$$$$; \
	  cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@

$(SYNTH_DIR)/bf_top.json: $(SYNTH_DIR)/inputs.sha
	TMPDIR=/tmp yosys -l $(SYNTH_DIR)/yosys.log -q -p "$(SYNTH_SCRIPT)"
	mv $@.tmp $@
	$(PYTHON) flow/check_utilization.py $(SYNTH_DIR)/stat.txt

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------- packing
pack: $(SYNTH_DIR)/bf_top.json $(LPF)
	mkdir -p $(PNR_DIR)/pack
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf $(LPF) --pack-only \
	  --log $(PNR_DIR)/pack/nextpnr.log
	$(PYTHON) flow/check_log.py pack $(PNR_DIR)/pack/nextpnr.log

# ---------------------------------------------------------------- place and route
# The routed result is kept while the netlist, constraints, regions and
# options stay the same. The region check, the summary and the pad check
# always all run, and the seed fails if nextpnr or any of them failed.
# regions.py runs twice: before placement it sets the regions, and before
# routing it moves back the cells that the placer's closing refinement pushed
# out of them. lock_timing.py writes the routed delays of the PLL lock nets,
# which nextpnr does not time.
SEED_DIR     = $(PNR_DIR)/seed$(SEED)
PNR_OPTIONS  = $(DEVICE_FLAGS) --lpf $(LPF) --seed $(SEED) --placer static --router $(ROUTER) \
               --pre-place flow/regions.py --pre-route flow/regions.py --post-route flow/lock_timing.py

pnr: $(SYNTH_DIR)/bf_top.json $(LPF)
	mkdir -p $(SEED_DIR)
	{ sha256sum $(SYNTH_DIR)/bf_top.json $(LPF) flow/regions.py flow/lock_timing.py; echo "$(PNR_OPTIONS)"; } \
	  > $(SEED_DIR)/inputs.new
	if cmp -s $(SEED_DIR)/inputs.new $(SEED_DIR)/inputs.sha && test "$$(cat $(SEED_DIR)/exit_code 2>/dev/null)" = 0; then \
	  echo "seed $(SEED): routed result is current"; \
	else \
	  rm -f $(SEED_DIR)/inputs.sha $(SEED_DIR)/exit_code $(SEED_DIR)/lock_timing.json; \
	  start=$$(date +%s); \
	  LOCK_TIMING=$(SEED_DIR)/lock_timing.json nextpnr-ecp5 $(PNR_OPTIONS) --json $(SYNTH_DIR)/bf_top.json \
	    --report $(SEED_DIR)/report.json --detailed-timing-report \
	    --write $(SEED_DIR)/routed.json --textcfg $(SEED_DIR)/bf_top.config \
	    --log $(SEED_DIR)/nextpnr.log > $(SEED_DIR)/stdout.txt 2>&1; \
	  echo $$? > $(SEED_DIR)/exit_code; \
	  echo $$(( $$(date +%s) - start )) > $(SEED_DIR)/seconds; \
	  mv $(SEED_DIR)/inputs.new $(SEED_DIR)/inputs.sha; \
	fi
	set -o pipefail; $(PYTHON) flow/regions.py $(SEED_DIR)/routed.json | tee $(SEED_DIR)/regions.txt; \
	  echo $$? > $(SEED_DIR)/regions_code
	set -o pipefail; $(PYTHON) flow/pnr_summary.py $(SEED_DIR) $(SEED_DIR)/placement.png \
	  | tee $(SEED_DIR)/summary.txt; echo $$? > $(SEED_DIR)/summary_code
	set -o pipefail; $(PYTHON) flow/io_timing.py --pins $(SEED_DIR)/routed.json $(SEED_DIR)/report.json \
	  2>&1 | tee $(SEED_DIR)/io_timing.txt; echo $$? > $(SEED_DIR)/io_timing_code
	test "$$(cat $(SEED_DIR)/exit_code)" = 0 && test "$$(cat $(SEED_DIR)/regions_code)" = 0 \
	  && test "$$(cat $(SEED_DIR)/summary_code)" = 0 && test "$$(cat $(SEED_DIR)/io_timing_code)" = 0

# Every seed runs to its end and is reported. The committed seed and one of
# the others must meet every check.
seeds: synth
	-$(MAKE) -k -j4 $(addprefix pnr-seed-,$(SEEDS))
	set -o pipefail; $(PYTHON) flow/seeds_report.py $(PNR_DIR) $(SEED) $(filter-out $(SEED),$(SEEDS)) \
	  | tee $(PNR_DIR)/seeds.md

pnr-seed-%:
	$(MAKE) pnr SEED=$*

# The committed seed is packed from its routed configuration.
bitstream: $(PNR_DIR)/seed$(SEED)/bf_top.bit

$(PNR_DIR)/seed$(SEED)/bf_top.bit: $(PNR_DIR)/seed$(SEED)/bf_top.config
	ecppack --compress $< $@

$(PNR_DIR)/seed$(SEED)/bf_top.config:
	$(MAKE) pnr SEED=$(SEED)

# ---------------------------------------------------------------- unit timing
.PHONY: ooc

ooc: ooc-gen ooc-dp ooc-link ooc-adc ooc-memhost
