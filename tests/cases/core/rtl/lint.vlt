`verilator_config

// kit models, read only for elaboration
lint_off -file "*/libs.ref/*"

// address ports carry the whole byte address, each array decodes its own field
lint_off -rule UNUSEDSIGNAL -file "*/cpu_cache.sv" -match "*address*"

// instruction cache outputs used only by the data cache controller
lint_off -rule UNUSEDSIGNAL -file "*/cpu_core.sv" -match "*icache_*"

// tag flops need the reset, tag macros are swept instead
lint_off -rule UNUSEDSIGNAL -file "*/cpu_cache_way.sv" -match "*reset_n*"

// with 16 registers the top register bit is decoded as illegal before it gets here
lint_off -rule UNUSEDSIGNAL -file "*/cpu_regfile.sv" -match "*address*"

// jump targets are even, bit 0 carries nothing
lint_off -rule UNUSEDSIGNAL -file "*/cpu_pipeline.sv" -match "*'target'*"

// the quotient step keeps the remainder below the divisor, so bit 32 is always zero when used
lint_off -rule UNUSEDSIGNAL -file "*/cpu_muldiv.sv" -match "*'difference'*"

// each synchronized reset clears its domain's other flops at once, and at clock edges the registers
// that the other clock domain samples and the sequencer that feeds them
lint_off -rule SYNCASYNCNET -file "*/cpu_core.sv" -match "*reset_n*"
