# a timing session that serves one Tcl command a line on stdin, and answers one line on stdout
source [file join [file dirname [info script]] judge_load.tcl]
sta::worst_slack_cmd max
fconfigure stdout -buffering full -buffersize 1000000
fconfigure stdin -buffering line
puts "READY"
flush stdout
while {[gets stdin line] >= 0} {
    if {$line eq "quit"} break
    if {[catch {uplevel #0 $line} result]} {
        puts "ERR [string map {\n { }} $result]"
    } else {
        puts "OK [string map {\n { }} $result]"
    }
    flush stdout
}
