source /opt/signoff/sdc.tcl

set core_period 11.7
set bus_period [expr {2 * $core_period}]
set core_source [dict get {func clk_func test clk_test} $core_mode]

# input clocks
create_clock -name clk_func -period $core_period [get_ports clk_func]
create_clock -name clk_test -period $core_period [get_ports clk_test]

# clock mux
# The select is static in operation: func mode holds it at 0 (clk_func), test mode at 1 (clk_test).
set_case_analysis [dict get {func 0 test 1} $core_mode] [get_ports test_mode]
# The mux output is the master of the divided bus clock, so that its latency is traced through the selected input alone.
create_generated_clock -name core_clock -combinational -source [get_ports $core_source] -master_clock $core_source \
  [get_pins u_core.u_clock_mux/X]

# bus clock
# The divide-by-two flop is followed by a kit buffer, and the clock is defined on the buffer's output.
create_generated_clock -name bus_clock -divide_by 2 -source [get_pins u_core.u_clock_mux/X] -master_clock core_clock \
  [get_pins u_core.u_bus_clock_buffer/X]
# The bus clock is forwarded to the devices, which sample and drive the bus on its rising edge at the port.
create_generated_clock -name bus_clk -divide_by 1 -source [get_pins u_core.u_bus_clock_buffer/X] -master_clock bus_clock \
  [get_ports bus_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# bus interface, timed at the forwarded clock's pin
# The devices drive their outputs within 20% of the bus period after the rising edge at bus_clk, hold them for
# 2.5% of it, and need ours 20% of it before the next rising edge and 2.5% after it.
set bus_inputs [get_ports {req_ready resp_valid resp_rdata[*]}]
set bus_outputs [get_ports {req_valid req_write req_addr[*] req_wdata[*] req_wstrb[*] resp_ready}]
set_input_delay -clock bus_clk -max [expr {0.2 * $bus_period}] $bus_inputs
set_input_delay -clock bus_clk -min [expr {0.025 * $bus_period}] $bus_inputs
set_output_delay -clock bus_clk -max [expr {0.2 * $bus_period}] $bus_outputs
set_output_delay -clock bus_clk -min [expr {-0.025 * $bus_period}] $bus_outputs

# status output, timed against the core clock's mean arrival at the registers
set core_arrival [at_mean_arrival core_clock]
set_output_delay {*}$core_arrival -max [expr {0.4 * $core_period}] [get_ports halted]
set_output_delay {*}$core_arrival -min 0.0 [get_ports halted]

# core to bus domain
# The transfer registers change only at core edges where the bus clock does not rise, which an assertion in
# cpu_cache_controller checks, so the bus domain never samples them as they change. Their hold check is moved
# to the core edge where they do change, one core cycle after the bus edge. Synthesis renames most of these
# flip-flops and may give their outputs the bus interface's port names, so they are found by those nets.
set xfer_registers [get_cells -of_objects \
  [get_pins -of_objects [get_nets {u_core.u_cache_controller.xfer_* u_core.u_bus_interface.xfer_*}] \
    -filter "direction == output && lib_pin_name == Q"]]
set_multicycle_path -hold -start 1 -from $xfer_registers -to [get_clocks bus_clock]

# resets
# rst_n and bus_rst_n are asserted asynchronously and released through two-flop synchronizers. bus_done_enable
# samples the bus reset synchronizer's output at the falling core clock edge, and a bus_rst_n that falls just
# before a rising edge must reach it by then. The timer follows a reset through a flip-flop's clear pin to its
# output only with preset and clear arcs on. They are turned on here, and off again on every flip-flop but that
# synchronizer's second stage, so that a reset is followed through that clear alone. The flow's stages read the
# SDC that the flow writes, which keeps the disabled arcs but not the variable: clear_arcs.tcl sets it there.
set ::sta_preset_clear_arcs_enabled 1
set bus_reset_release [get_cells {u_core.u_bus_reset_sync.reset_n$*}]
if {[llength $bus_reset_release] != 1} {
  error "[llength $bus_reset_release] cells match the bus reset synchronizer's second stage, not one"
}
set_disable_timing -from RESET_B \
  [lsearch -all -inline -exact -not [get_cells -of_objects [get_pins */RESET_B]] [lindex $bus_reset_release 0]]
# Every path from the reset pins is held to 5 ns: to the synchronizers and the reset pins behind them, and from
# bus_rst_n through the synchronizer's clear to bus_done_enable and to the bus interface's synchronous resets.
# With the enable's setup time taken from it, the limit lies 0.85 ns inside half a core period (5.85 ns), more
# than the clock uncertainty (0.2 ns).
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_n bus_rst_n}]
set_false_path -hold -from [get_ports {rst_n bus_rst_n}]
