# ============================================================================
# doc.mk : design documents and pin plan checks
# ============================================================================
DOC_SOURCES := $(wildcard doc/*.rst)
DOC_HTML    := $(patsubst doc/%.rst,$(BUILD)/doc/html/%.html,$(DOC_SOURCES))
DOCUTILS    := $(PYTHON) -m docutils --halt=warning --exit-status=warning

.PHONY: doc test-doc test-pinplan test-pinplan-lpf pinplan pinplan-route

MODEL_TESTS += test-pinplan test-pinplan-lpf pinplan-route test-doc

# documents
doc: $(DOC_HTML)

$(BUILD)/doc/html/%.html: doc/%.rst
	@mkdir -p $(dir $@)
	$(DOCUTILS) $< $@

test-doc:
	@rm -rf $(BUILD)/doc/html
	$(MAKE) --no-print-directory doc

# pin plan
pinplan:
	$(PYTHON) flow/pinplan.py

test-pinplan:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_pinplan.py

test-pinplan-lpf:
	$(PYTHON) flow/pinplan.py --check

# Routes a stub of every port and clock buffer on the committed pins. Not in CI
# because it takes a nextpnr run.
PINPLAN_STUB := $(BUILD)/doc/pinplan_route
PINPLAN_LPF  ?= constr/bf_top.lpf
pinplan-route:
	@mkdir -p $(PINPLAN_STUB)
	yosys -q -l $(PINPLAN_STUB)/yosys.log -p "read_verilog -sv tests/pinplan_route.sv; synth_ecp5 -top bf_top -json $(PINPLAN_STUB)/stub.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1 --json $(PINPLAN_STUB)/stub.json \
	  --lpf $(PINPLAN_LPF) --textcfg $(PINPLAN_STUB)/stub.config -l $(PINPLAN_STUB)/nextpnr.log
	ecppack $(PINPLAN_STUB)/stub.config $(PINPLAN_STUB)/stub.bit
	test $$(grep -c "DIFFRESISTOR 100" $(PINPLAN_STUB)/stub.config) -eq 36
