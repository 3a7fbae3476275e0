# ============================================================================
# aperture.mk : turn-on samples of the scan table against the law
# ============================================================================
APERTURE_BUILD   := $(BUILD)/aperture
APERTURE_CHECK   := $(PYTHON) model/aperture_check.py
APERTURE_SOURCES := model/scangen.py model/aperture_check.py $(wildcard model/bfmodel/*.py)
APERTURE_PLANT   := 37 17 2

.PHONY: aperture-check aperture-check-quick aperture-check-plant

MODEL_TESTS += aperture-check-quick aperture-check-plant

# full table of the corner tile, about 70 s on four processes, so it runs in make results
aperture-check:
	rm -rf $(APERTURE_BUILD)/table
	$(MODEL_ENV) $(PYTHON) model/scangen.py --table $(APERTURE_BUILD)/table --events 1024 --workers 4
	set -o pipefail; $(APERTURE_CHECK) $(APERTURE_BUILD)/table --events 1024 | tee $(APERTURE_BUILD)/check.log

# first 64 events, for CI
$(APERTURE_BUILD)/quick/sdram.hex: $(APERTURE_SOURCES)
	rm -rf $(APERTURE_BUILD)/quick
	$(MODEL_ENV) $(PYTHON) model/scangen.py --table $(APERTURE_BUILD)/quick --events 64 --workers 4

aperture-check-quick: $(APERTURE_BUILD)/quick/sdram.hex
	$(APERTURE_CHECK) $(APERTURE_BUILD)/quick --events 64 > $(APERTURE_BUILD)/quick.log \
	  || { cat $(APERTURE_BUILD)/quick.log; exit 1; }
	@grep -E '^(events|misses) ' $(APERTURE_BUILD)/quick.log; tail -1 $(APERTURE_BUILD)/quick.log

# One stored turn-on sample is moved a sample late. The check must fail on that miss
# alone, and name it.
aperture-check-plant: $(APERTURE_BUILD)/quick/sdram.hex
	@if $(APERTURE_CHECK) $(APERTURE_BUILD)/quick --events 64 --plant $(APERTURE_PLANT) \
	  > $(APERTURE_BUILD)/plant.log 2>&1; then \
	  echo "aperture-check-plant: the planted turn-on sample passed"; exit 1; fi
	@set -e; set -- $(APERTURE_PLANT); \
	  grep -q "^miss  *event $$1 element $$2 beam $$3 " $(APERTURE_BUILD)/plant.log; \
	  grep -q '^misses  *1$$' $(APERTURE_BUILD)/plant.log; grep -q '^FAIL$$' $(APERTURE_BUILD)/plant.log; \
	  echo "planted turn-on caught: $$(grep -m1 '^miss ' $(APERTURE_BUILD)/plant.log)"
