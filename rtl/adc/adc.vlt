// ============================================================================
// adc.vlt : lint waivers for the ADC receiver
// ============================================================================
`verilator_config

// Package constants and configuration fields serve other units too.
lint_off -rule UNUSEDPARAM -file "*/bf_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/adc_wake.sv" -match "*'cfg'*"
lint_off -rule UNUSEDSIGNAL -file "*/adc_wake.sv" -match "*'command'*"
lint_off -rule UNUSEDSIGNAL -file "*/adc_sample_side.sv" -match "*'cfg'*"

// The heartbeat counter has a power-up value instead of a reset, so that it
// keeps running while the side is held in reset.
lint_off -rule PROCASSINIT -file "*/adc_rx.sv" -match "*beat*"

// The frame clock span is a whole number of words by construction.
lint_off -rule UNUSEDSIGNAL -file "*/adc_rx.sv" -match "*fclk_span*"

// The scan counts its own taps, so the delay limit flag is left open.
lint_off -rule PINCONNECTEMPTY -file "*/adc_side.sv" -match "*CFLAG*"

// The slot timer follows the handover of the left side only.
lint_off -rule PINCONNECTEMPTY -file "*/adc_dp.sv" -match "*move_renumber*"

// The primitive models mimic silicon behaviour, not synthesizable style.
lint_off -rule SYNCASYNCNET -file "*/adc_side.sv"
lint_off -file "*sim/ecp5/DELAYF.v"
lint_off -rule ZERODLY -file "*sim/ecp5/DELAYF.v"
lint_off -file "*sim/ecp5/IDDRX2F.v"
lint_off -file "*sim/ecp5/CLKDIVF.v"
lint_off -file "*sim/ecp5/ECLKSYNCB.v"
lint_off -file "*sim/ecp5/ECLKBRIDGECS.v"

// The bridge's second clock input stays open; a constant there cannot be routed.
lint_off -rule PINMISSING -file "*/adc_side.sv" -match "*CLK1*"
