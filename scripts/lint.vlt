`verilator_config
// ============================================================================
// lint.vlt  --  Lint waivers for files that are not the project's RTL
// ============================================================================

// kit cell models and the bench package read by the SRAM model
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
lint_off -file "*tb/ssp_tb_pkg.sv"

// the sensor's port stub has ports and no body
lint_off -rule UNUSEDSIGNAL -file "*/rtl/ssp_tsensor.sv"
lint_off -rule UNDRIVEN -file "*/rtl/ssp_tsensor.sv"

// the SRAM model clears the bench's one-shot parity request after use
lint_off -rule MULTIDRIVEN -file "*" -match "*vstate_corrupt_match*"
