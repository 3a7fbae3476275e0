# ============================================================================
# resources.mk : unit resources, routed I/O delays, flow script tests
# ============================================================================
RESOURCE_DIR := $(BUILD)/resources
UNIT_MODULES := adc_top adc_side adc_dp gen_top gen_group gen_sequencer datapath_top dp_unit \
                element_frontend interpolator partial_sum_tree link_top mem_top host_top \
                clock_reset stream_register read_guard

.PHONY: resources io-timing test-flow-scripts test-sdram-route

MODEL_TESTS += test-flow-scripts test-sdram-route

# ---------------------------------------------------------------- flow script tests
# The I/O test places and routes a small design on the committed pins, a few seconds. The
# region test places and routes a small design twice, about 35 s.
test-flow-scripts:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_pnr_summary.py tests/test_io_timing.py \
	  tests/test_unit_resources.py tests/test_seeds_report.py tests/test_regions.py \
	  tests/test_results_report.py

# mem alone on the committed SDRAM balls, about 25 s: every SDRAM pin register must sit in its
# I/O cell, and the clock must meet 100 MHz
test-sdram-route:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_sdram_route.py

# ---------------------------------------------------------------- unit resources (not in CI)
# The unit modules keep their hierarchy, so no logic is shared or removed across their ports.
# Their sum is compared with the flat synthesis of make synth.
resources: $(RESOURCE_DIR)/stat.json $(SYNTH_DIR)/bf_top.json
	$(PYTHON) flow/unit_resources.py $(RESOURCE_DIR)/stat.json $(SYNTH_DIR)/stat.txt doc/unit_resources.inc \
	  --reference flow/release1_units.json

$(RESOURCE_DIR)/stat.json: $(RTL_ALL) mk/resources.mk
	mkdir -p $(RESOURCE_DIR)
	TMPDIR=/tmp yosys -l $(RESOURCE_DIR)/yosys.log -q -p "\
	  read_slang -v $(ECP5_BB) $(RTL_ALL) --top bf_top --keep-hierarchy; \
	  setattr -mod -set keep_hierarchy 1 $(addsuffix \$$*,$(UNIT_MODULES)); \
	  synth_ecp5 -top bf_top -nowidelut; \
	  tee -q -o $(RESOURCE_DIR)/stat.txt stat; \
	  tee -q -o $@.tmp stat -json"
	mv $@.tmp $@

# ---------------------------------------------------------------- routed I/O delays of one seed
# make pnr runs the same check on every seed
io-timing:
	set -o pipefail; $(PYTHON) flow/io_timing.py --pins $(PNR_DIR)/seed$(SEED)/routed.json \
	  $(PNR_DIR)/seed$(SEED)/report.json 2>&1 | tee $(PNR_DIR)/seed$(SEED)/io_timing.txt
