# Paths that tools/judge/run.sh --paths times at every mode and corner beside the endpoints; the judge fails
# where one is not timed. The block's SDC bounds this one (see "Resets" in the core's document).
[[path]]
name = "bus_rst_n to bus_done_enable"
from = "bus_rst_n"
to = "u_core.u_bus_interface.bus_done_enable$*/D"
