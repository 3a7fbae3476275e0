// ============================================================================
// gen.vlt : lint waivers for the generator unit
// ============================================================================
`verilator_config

// Package constants serve other units and the testbench, not only this unit.
lint_off -rule UNUSEDPARAM -file "*/bf_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/gen_pkg.sv"

// Event table bits 35:23 are reserved and stored only.
lint_off -rule UNUSEDSIGNAL -file "*/gen_sequencer.sv" -match "*'table_entry'*"

// Load and element are decoded from the incoming bus into hit.
lint_off -rule UNUSEDSIGNAL -file "*/gen_group.sv" -match "*'local_bus'*"
