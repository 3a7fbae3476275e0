# ============================================================================
# model.mk : bit-exact model tests, accuracy and timing runs
# ============================================================================
MODEL_BUILD := $(BUILD)/model
MODEL_ENV   := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1

.PHONY: model-test-python accuracy accuracy-quick event-timing model-cases model-scan-table

MODEL_TESTS += model-test-python

model-test-python:
	$(MODEL_ENV) $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model_*.py

# full-size runs, outside CI
accuracy:
	$(PYTHON) model/accuracy.py --events 1024

accuracy-quick:
	$(PYTHON) model/accuracy.py --events 64

event-timing:
	$(MODEL_ENV) $(PYTHON) model/event_timing.py --events 1024

# regenerates the committed cases under tests/cases
model-cases:
	$(MODEL_ENV) $(PYTHON) model/scangen.py

model-scan-table:
	mkdir -p $(MODEL_BUILD)/table
	$(MODEL_ENV) $(PYTHON) model/scangen.py --table $(MODEL_BUILD)/table
