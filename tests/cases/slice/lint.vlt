`verilator_config

// Kit SRAM models are read for their behaviour, not linted
lint_off -file "*/sg13g2_sram/verilog/*"

// The scan chains are stitched in layout, so the scan inputs have no reader in RTL
lint_off -rule UNUSEDSIGNAL -file "*/sba_slice.v" -match "*'scan_in'*"

// Port B of each parity macro only writes, so its read data is left open
lint_off -rule PINCONNECTEMPTY -file "*/sram_tp_256x32.v" -match "*'B_DOUT'*"

// The slice reads neither the table's match nor its per-entry state, which
// the top's copy of the same module serves
lint_off -rule PINCONNECTEMPTY -file "*/parity_engine.v" -match "*'any_match'*"
lint_off -rule PINCONNECTEMPTY -file "*/parity_engine.v" -match "*'live'*"
lint_off -rule PINCONNECTEMPTY -file "*/parity_engine.v" -match "*'waiting'*"

// The latch cell model clears on reset, which Verilator does not take for a latch
lint_off -rule NOLATCH -file "*/latch_cells.sv"
