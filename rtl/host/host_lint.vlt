// ============================================================================
// host_lint.vlt : Verilator waivers for the host port
// ============================================================================
`verilator_config
// rst_cfg clears the sck-domain toggles asynchronously and dp logic synchronously
lint_off -rule SYNCASYNCNET -file "*rtl/host/host_top.sv" -match "*rst_cfg*"
// registers are 32 bits wide, the widest field has 24
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/host_regs.sv" -match "*write_data*"
// the status copies carry whole status words, of which the read map shows most fields
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/host_regs.sv" -match "*_read'*"
