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
SEEDS        ?= 1 2 3 4

.PHONY: synth pack pnr seeds bitstream lint-top-rtl

# ---------------------------------------------------------------- lint of the whole design
LINT_TARGETS += lint-top-rtl
lint-top-rtl:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --timescale 1ns/1ps --top-module bf_top \
	  flow/top_lint.vlt $(RTL_VLT) $(RTL_ALL) $(wildcard sim/ecp5/*.v)

# ---------------------------------------------------------------- synthesis
synth: $(SYNTH_DIR)/bf_top.json

$(SYNTH_DIR)/bf_top.json: $(RTL_ALL) mk/flow.mk
	mkdir -p $(SYNTH_DIR)
	TMPDIR=/tmp yosys -l $(SYNTH_DIR)/yosys.log -q -p "\
	  read_slang -v $(ECP5_BB) $(RTL_ALL) --top bf_top; \
	  synth_ecp5 -top bf_top -nowidelut -json $@.tmp; \
	  tee -o $(SYNTH_DIR)/stat.txt stat"
	mv $@.tmp $@
	$(PYTHON) flow/check_utilization.py $(SYNTH_DIR)/stat.txt

# ---------------------------------------------------------------- packing
pack: $(SYNTH_DIR)/bf_top.json $(LPF)
	mkdir -p $(PNR_DIR)/pack
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf $(LPF) --pack-only \
	  --log $(PNR_DIR)/pack/nextpnr.log
	$(PYTHON) flow/check_log.py pack $(PNR_DIR)/pack/nextpnr.log

# ---------------------------------------------------------------- place and route
pnr: $(SYNTH_DIR)/bf_top.json $(LPF)
	mkdir -p $(PNR_DIR)/seed$(SEED)
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf $(LPF) --seed $(SEED) --placer static \
	  --report $(PNR_DIR)/seed$(SEED)/report.json --detailed-timing-report \
	  --write $(PNR_DIR)/seed$(SEED)/routed.json --textcfg $(PNR_DIR)/seed$(SEED)/bf_top.config \
	  --log $(PNR_DIR)/seed$(SEED)/nextpnr.log > /dev/null 2>&1; \
	  echo $$? > $(PNR_DIR)/seed$(SEED)/exit_code
	$(PYTHON) flow/pnr_summary.py $(PNR_DIR)/seed$(SEED) $(PNR_DIR)/seed$(SEED)/placement.png \
	  | tee $(PNR_DIR)/seed$(SEED)/summary.txt
	test "$$(cat $(PNR_DIR)/seed$(SEED)/exit_code)" = 0

seeds:
	$(MAKE) synth
	$(MAKE) -j4 $(addprefix pnr-seed-,$(SEEDS))

pnr-seed-%:
	$(MAKE) pnr SEED=$*

bitstream: pnr
	ecppack --compress $(PNR_DIR)/seed$(SEED)/bf_top.config $(PNR_DIR)/seed$(SEED)/bf_top.bit

# ---------------------------------------------------------------- every result from committed files
.PHONY: ooc results

ooc: ooc-gen ooc-dp ooc-link ooc-adc ooc-memhost

results: accuracy event-timing ooc seeds
