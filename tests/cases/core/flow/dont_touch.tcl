set block [ord::get_db_block]

set muxes [lmap inst [$block getInsts] {
  if {![string match *u_clock_mux [$inst getName]]} continue
  set inst
}]
if {[llength $muxes] != 1} {
  error "dont_touch: expected one instance u_clock_mux, found [llength $muxes]"
}
set test_mode [$block findBTerm test_mode]
if {$test_mode eq "NULL"} {
  error "dont_touch: no port test_mode"
}

foreach net [list [[[lindex $muxes 0] findITerm X] getNet] [$test_mode getNet]] {
  $net setDoNotTouch 1
  puts "dont_touch: [$net getName]"
}
