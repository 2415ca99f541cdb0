# SRAM pins are all on the bottom edge. The upper row is placed upright and the lower row mirrored, so that every
# macro faces the band between them. The check and tag macros stand in the middle of their rows, where the
# controller is placed, and each way's two data macros stand side by side.
proc place_sram {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "macros: no instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

place_sram u_arrays.u_data0_low.u_sram 234.24 451.26 R0
place_sram u_arrays.u_data0_high.u_sram 1039.20 451.26 R0
place_sram u_arrays.u_check.u_sram 1844.16 451.26 R0
place_sram u_arrays.u_data1_low.u_sram 2649.12 451.26 R0
place_sram u_arrays.u_data1_high.u_sram 3454.08 451.26 R0

place_sram u_arrays.u_data2_low.u_sram 20.16 18.90 MX
place_sram u_arrays.u_data2_high.u_sram 825.12 18.90 MX
place_sram u_arrays.u_tags01.u_sram 1630.08 18.90 MX
place_sram u_arrays.u_tags23.u_sram 2246.88 18.90 MX
place_sram u_arrays.u_data3_low.u_sram 2863.68 18.90 MX
place_sram u_arrays.u_data3_high.u_sram 3668.64 18.90 MX
