# The judge extracts each corner with the kit's rules, the capacitance scaled by 1.12 at the slow corner (maximum RC)
# and by 0.88 at the fast one (minimum RC), and with the technology LEF's cut resistance. The flow's estimates take
# the platform's per-layer figures with the same scaling, so that repair aims at what sign-off will see.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -corner $corner -layer Metal2 -resistance 2.53519E-03 -capacitance [expr {1.69121E-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal3 -resistance 1.54329E-03 -capacitance [expr {1.82832E-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal4 -resistance 6.31424E-04 -capacitance [expr {1.66454E-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal5 -resistance 6.84051E-04 -capacitance [expr {8.57431E-05 * $scale}]
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]

  # ohms per cut of the technology LEF, in kilohms
  set_layer_rc -corner $corner -via Via1 -resistance 20.0E-3
  set_layer_rc -corner $corner -via Via2 -resistance 20.0E-3
  set_layer_rc -corner $corner -via Via3 -resistance 20.0E-3
  set_layer_rc -corner $corner -via Via4 -resistance 20.0E-3
  set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 2.2E-3
}
