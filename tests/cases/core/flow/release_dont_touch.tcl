# The stock antenna repair stops at the first diode it would put on a dont-touch net (ODB-0373). The baseline and
# the reference take the stock repair as it is, so the flags are lifted for it and set again by dont_touch.tcl.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    puts "released: [$net getName]"
  }
}
