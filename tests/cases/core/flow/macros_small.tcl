# SRAM pins are all on the bottom edge: the instruction cache macro is placed upright at the top and the
# data cache macro mirrored at the bottom, so that both face the logic between them
foreach {name x y orientation} {
  u_core.u_icache.ways.u_way0.data.u_sram 176.64 637.22 R0
  u_core.u_dcache.ways.u_way0.data.u_sram 176.64 18.90 MX
} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "macros: no instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
