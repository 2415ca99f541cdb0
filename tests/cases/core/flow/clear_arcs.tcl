# PLATFORM_TCL of the core and the L2: sourced by every OpenROAD stage before it reads the design and the SDC.
# The block's SDC turns preset and clear arcs on and disables them on all flip-flops but one reset synchronizer
# stage; the SDC that the flow writes between stages keeps the disabled arcs but not this variable.
set ::sta_preset_clear_arcs_enabled 1
