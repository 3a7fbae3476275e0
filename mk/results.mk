# ============================================================================
# results.mk : every release figure from committed files
# ============================================================================
RESULTS_DIR    := $(BUILD)/results
RESULTS_STAGES := test accuracy event-timing ooc seeds bitstream io-timing resources \
                  test-top-icarus test-top-long coverage netlist-smoke aperture-check

.PHONY: results results-stages

# Every stage runs to its end, each with its own log, and the report fails
# unless each ended with exit 0 and gave its figure lines. The table load
# (make test-top-load) is not a stage, because it runs for hours.
results:
	rm -rf $(RESULTS_DIR)
	mkdir -p $(RESULTS_DIR)
	-$(MAKE) --no-print-directory -k results-stages
	set -o pipefail; $(PYTHON) flow/results_report.py $(RESULTS_DIR) \
	  --bitstream $(PNR_DIR)/seed$(SEED)/bf_top.bit --commit "$$(git rev-parse --short HEAD 2>/dev/null)" \
	  | tee $(RESULTS_DIR)/summary.md

results-stages: $(addprefix results-,$(RESULTS_STAGES))

# Synthesis is made once before the stages that read it. The seeds are
# routed before the bitstream and the I/O delays are taken from them, and
# the unit timing waits for the unit tests, which share its build folders.
results-seeds results-test results-resources results-netlist-smoke: results-synth
results-bitstream results-io-timing: results-seeds
results-ooc: results-test

# make test takes its own six jobs, as in CI, rather than the slots left
# over by the other stages.
RESULTS_FLAGS_test := -j6

results-%:
	@mkdir -p $(RESULTS_DIR); start=$$(date +%s); \
	  $(MAKE) --no-print-directory $(RESULTS_FLAGS_$*) $* > $(RESULTS_DIR)/$*.log 2>&1; rc=$$?; \
	  echo "$*: exit $$rc, $$(( $$(date +%s) - start )) s" | tee $(RESULTS_DIR)/$*.status; exit $$rc
