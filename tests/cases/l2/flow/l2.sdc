source /opt/signoff/sdc.tcl

set l2_period 17.2
set memory_period [expr {2 * $l2_period}]
set l2_source [dict get {func clk_func test clk_test} $l2_mode]

# input clocks
create_clock -name clk_func -period $l2_period [get_ports clk_func]
create_clock -name clk_test -period $l2_period [get_ports clk_test]

# clock mux
# The select is static in operation: func mode holds it at 0 (clk_func), test mode at 1 (clk_test).
set_case_analysis [dict get {func 0 test 1} $l2_mode] [get_ports test_mode]
# The mux output is the master of the divided memory clock, so that its latency is traced through the selected input alone.
create_generated_clock -name l2_clock -combinational -source [get_ports $l2_source] -master_clock $l2_source \
  [get_pins u_clock_mux/X]

# memory clock
# The divide-by-two flop is followed by a kit buffer, and the clock is defined on the buffer's output.
create_generated_clock -name memory_clock -divide_by 2 -source [get_pins u_clock_mux/X] -master_clock l2_clock \
  [get_pins u_memory_clock_buffer/X]
# The memory clock is forwarded to the memory, which samples and drives the port on its rising edge at the pin.
create_generated_clock -name mem_clk -divide_by 1 -source [get_pins u_memory_clock_buffer/X] -master_clock memory_clock \
  [get_ports mem_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# request port, timed against the l2 clock's mean arrival at the registers
# The requester launches and captures on the same clock, and keeps 30% of the period on each side.
set l2_arrival [at_mean_arrival l2_clock]
set request_inputs [get_ports {req_valid req_write req_id[*] req_addr[*] req_wdata[*] req_wstrb[*] resp_ready}]
set request_outputs [get_ports {req_ready resp_valid resp_id[*] resp_status[*] resp_rdata[*]}]
set_input_delay {*}$l2_arrival -max [expr {0.3 * $l2_period}] $request_inputs
set_input_delay {*}$l2_arrival -min 0.0 $request_inputs
set_output_delay {*}$l2_arrival -max [expr {0.3 * $l2_period}] $request_outputs
set_output_delay {*}$l2_arrival -min 0.0 $request_outputs

# memory port, timed at the forwarded clock's pin
# The memory drives its outputs within 20% of the memory period after the rising edge at mem_clk, holds them for
# 2.5% of it, and needs ours 20% of it before the next rising edge and 2.5% after it.
set memory_inputs [get_ports {mem_req_ready mem_resp_valid mem_resp_rdata[*]}]
set memory_outputs [get_ports {mem_req_valid mem_req_write mem_req_addr[*] mem_req_wdata[*] mem_req_poison mem_resp_ready}]
set_input_delay -clock mem_clk -max [expr {0.2 * $memory_period}] $memory_inputs
set_input_delay -clock mem_clk -min [expr {0.025 * $memory_period}] $memory_inputs
set_output_delay -clock mem_clk -max [expr {0.2 * $memory_period}] $memory_outputs
set_output_delay -clock mem_clk -min [expr {-0.025 * $memory_period}] $memory_outputs

# l2 to memory domain
# The transfer registers change only at l2 edges where the memory clock does not rise, which an assertion in
# l2_controller checks, so the memory domain never samples them as they change. Their hold check is moved to
# the l2 edge where they do change, one l2 cycle after the memory edge.
# Synthesis renames most of these flip-flops, so they are found by the nets they drive, which keep their names.
set xfer_registers [get_cells -of_objects \
  [get_pins -of_objects [get_nets u_controller.xfer_*] -filter "direction == output && lib_pin_name == Q"]]
set_multicycle_path -hold -start 1 -from $xfer_registers -to [get_clocks memory_clock]

# resets
# rst_n and mem_rst_n are asserted asynchronously and released through two-flop synchronizers.
# memory_done_enable samples the memory reset synchronizer's output at the falling l2 clock edge, and a mem_rst_n
# that falls just before a rising edge must reach it by then. The timer follows a reset through a flip-flop's
# clear pin to its output only with preset and clear arcs on. They are turned on here, and off again on every
# flip-flop but that synchronizer's second stage, so that a reset is followed through that clear alone. The
# flow's stages read the SDC that the flow writes, which keeps the disabled arcs but not the variable: the core's
# clear_arcs.tcl sets it there.
set ::sta_preset_clear_arcs_enabled 1
set memory_reset_release [get_cells {u_memory_reset_sync.reset_n$*}]
if {[llength $memory_reset_release] != 1} {
  error "[llength $memory_reset_release] cells match the memory reset synchronizer's second stage, not one"
}
set_disable_timing -from RESET_B \
  [lsearch -all -inline -exact -not [get_cells -of_objects [get_pins */RESET_B]] [lindex $memory_reset_release 0]]
# Every path from the reset pins is held to 5 ns: to the synchronizers and the reset pins behind them, and from
# mem_rst_n through the synchronizer's clear to memory_done_enable and to the memory interface's synchronous
# resets. With the enable's setup time taken from it, the limit lies over 3 ns inside half an l2 period (8.6 ns).
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_n mem_rst_n}]
set_false_path -hold -from [get_ports {rst_n mem_rst_n}]
