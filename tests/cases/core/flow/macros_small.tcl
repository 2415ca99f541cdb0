# SRAM pins are all on the bottom edge. The upper row is placed upright and the lower row mirrored, so that
# every macro faces the logic band between them. The caches and the register file copies sit diagonally
# across, which leaves the band as tall at the left edge as at the right, and the ports use both.
#
# The clock mux is fixed at the left edge, where the ports leave room for its three. test_mode is dont-touch, so
# it gets neither buffer nor diode, and from the middle of the band its 600 um wire broke the antenna rule at
# the mux select.
# The macro placer refuses a fixed standard cell (MPL-0050), so this file is sourced a second time after it,
# and that pass fixes the mux.
proc place_sram {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "macros: no instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

if {![info exists ::core_small_srams_placed]} {
  place_sram u_core.u_icache.ways.u_way0.data.u_sram 20.16 346.16 R0
  place_sram u_core.u_regfile.macro.u_bank_a 456.96 390.07 R0

  place_sram u_core.u_regfile.macro.u_bank_b 20.16 18.90 MX
  place_sram u_core.u_dcache.ways.u_way0.data.u_sram 744.0 18.90 MX
  set ::core_small_srams_placed 1
} else {
  set mux [[ord::get_db_block] findInst u_core.u_clock_mux]
  if {$mux eq "NULL"} {
    error "macros: no instance u_core.u_clock_mux"
  }
  $mux setLocation [ord::microns_to_dbu 24.0] [ord::microns_to_dbu 238.14]
  $mux setOrient R0
  $mux setPlacementStatus FIRM
}
