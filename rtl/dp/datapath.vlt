// ============================================================================
// datapath.vlt : lint waivers for the datapath
// ============================================================================
`verilator_config

// Package constants serve other units and the testbench, not only this design.
lint_off -rule UNUSEDPARAM -file "*/bf_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/dp_pkg.sv"
