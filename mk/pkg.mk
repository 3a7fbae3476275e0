# ============================================================================
# pkg.mk : shared package checks
# ============================================================================
PKG_BUILD := $(BUILD)/pkg

UNIT_TESTS += test-pkg

.PHONY: test-pkg

test-pkg:
	mkdir -p $(PKG_BUILD)
	iverilog -g2012 -o $(PKG_BUILD)/tb_bf_pkg $(RTL_PKG) tb/unit/pkg/tb_bf_pkg.sv
	vvp -n $(PKG_BUILD)/tb_bf_pkg
	! vvp -n $(PKG_BUILD)/tb_bf_pkg +bad > $(PKG_BUILD)/bad.log 2>&1
	grep -q "FAIL clean word" $(PKG_BUILD)/bad.log
