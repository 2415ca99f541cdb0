# check_antennas on a routed database, timed
read_db $::env(ODB)

set wired 0
foreach net [[ord::get_db_block] getNets] { incr wired [expr {[$net getWire] ne "NULL"}] }
if {!$wired} { error "no routed net in $::env(ODB)" }

set start [clock milliseconds]
check_antennas -report_file $::env(REPORT) -verbose
puts "CHECK_MS [expr {[clock milliseconds] - $start}]"
