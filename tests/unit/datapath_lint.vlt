`verilator_config

// Package constants and taps serve the other units
lint_off -rule UNUSEDPARAM -file "*/bpr_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/bpr_pkg.sv" -match "*function variable*"

// Only the first rows of a carry-save reduction are taken
lint_off -rule UNUSEDSIGNAL -file "*/bpr_*.sv" -match "*reduced'*"

// Low bits below the scaling shift only carry into the result
lint_off -rule UNUSEDSIGNAL -file "*/bpr_interp.sv" -match "*'column_sum'\[5:0\]*"
lint_off -rule UNUSEDSIGNAL -file "*/bpr_satd.sv" -match "*'block_sum'\[1:0\]*"

// The kit's clock gate model brings a timescale and a specify block
lint_off -rule TIMESCALEMOD
lint_off -rule SPECIFYIGN
lint_off -file "*/asap7sc7p5t_SEQ_*"
