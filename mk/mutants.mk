# ============================================================================
# mutants.mk : planted faults that the checks must catch
# ============================================================================
.PHONY: mutants

mutants:
	$(PYTHON) flow/mutants.py run --work $(BUILD)/mutants
