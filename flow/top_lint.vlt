`verilator_config
// ============================================================================
// top_lint.vlt : lint scope for the whole-design check
// ============================================================================

// primitive models are simulation code
lint_off -file "sim/ecp5/*"
lint_off -rule ZERODLY -file "sim/ecp5/*"

// unused PLL outputs are left open
lint_off -rule PINMISSING -file "rtl/top/clock_reset.sv"

// the dp reset also sets the dp to mem reset synchronizer asynchronously
lint_off -rule SYNCASYNCNET -file "rtl/common/reset_sync_fanout.sv"

// the link grid phase also reaches the host through link_stat
lint_off -rule PINCONNECTEMPTY -file "rtl/top/bf_top.sv" -match "*grid_*"
