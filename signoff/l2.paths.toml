# Paths that tools/judge/run.sh --paths times at every mode and corner beside the endpoints; the judge fails
# where one is not timed. The block's SDC bounds this one (see "Resets" in the L2's document).
[[path]]
name = "mem_rst_n to memory_done_enable"
from = "mem_rst_n"
to = "u_memory_interface.memory_done_enable$*/D"
