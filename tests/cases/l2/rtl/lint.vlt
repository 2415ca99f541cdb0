`verilator_config

// kit models, read only for elaboration
lint_off -file "*/libs.ref/*"

// spare bits of the tag macros, written as zero
lint_off -rule UNUSEDSIGNAL -file "*/l2_arrays.sv" -match "*tag_data*"

// beats count to eight at most
lint_off -rule UNUSEDSIGNAL -file "*/l2_controller.sv" -match "*response_beat*"

// the decoder recomputes only the Hamming bits, the overall parity covers the stored byte
lint_off -rule UNUSEDSIGNAL -file "*/l2_ecc_decode.sv" -match "*expected*"

// constant functions for code positions, evaluated at elaboration
lint_off -rule UNUSEDSIGNAL -file "*/l2_ecc_encode.sv" -match "*check_bit*"
lint_off -rule VARHIDDEN -file "*/l2_ecc_*.sv" -match "*data_position*"

// each synchronized reset clears its domain's other flops at once, and at clock edges the registers
// that the other clock domain samples and the sequencer that feeds them
lint_off -rule SYNCASYNCNET -file "*/l2_slice.sv" -match "*reset_n*"
