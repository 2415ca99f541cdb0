# The core's adjustments (0.65 on Metal2, 0.5 on Metal3) overflowed here. Every long wire runs along the band
# on Metal3 and Metal5, and the SRAM pin rows and the ports need Metal2, so less of them is held back. With 0.3
# on Metal3, repair after global routing stopped with GRT-0232 near the middle of the band.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
