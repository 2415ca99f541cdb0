kind = "block"
kit = "ihp-sg13g2"

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = ["memory_clock", "mem_clk"]
period_ns = 34.4
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
period_ns = 17.2
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["mem_req_*", "mem_resp_*"]
input_pct = [2.5, 20.0]
output_pct = [-2.5, 20.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n", "mem_rst_n"]
reason = "both resets are asserted asynchronously and released through two-flop synchronizers"
