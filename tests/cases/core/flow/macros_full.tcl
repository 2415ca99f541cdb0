# SRAM pins are all on the bottom edge. The upper row is placed upright and the lower row mirrored, so that
# every macro faces the logic band between them. Each cache keeps its data above or below its tags, and the
# two register file copies face each other across the band, where the pipeline is placed.
proc place_sram {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "macros: no instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

place_sram u_core.u_icache.ways.u_way0.data.u_sram 20.16 325.04 R0
place_sram u_core.u_icache.ways.u_way1.data.u_sram 456.96 325.04 R0
place_sram u_core.u_regfile.macro.u_bank_a 893.76 586.63 R0
place_sram u_core.u_dcache.ways.u_way0.tag.u_sram 1617.12 542.72 R0
place_sram u_core.u_dcache.ways.u_way1.tag.u_sram 2053.92 542.72 R0

place_sram u_core.u_icache.ways.u_way0.tag.u_sram 20.16 18.90 MX
place_sram u_core.u_icache.ways.u_way1.tag.u_sram 456.96 18.90 MX
place_sram u_core.u_regfile.macro.u_bank_b 893.76 18.90 MX
place_sram u_core.u_dcache.ways.u_way0.data.u_sram 1617.12 18.90 MX
place_sram u_core.u_dcache.ways.u_way1.data.u_sram 2053.92 18.90 MX
