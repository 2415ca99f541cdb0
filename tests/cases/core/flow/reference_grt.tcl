source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] release_dont_touch.tcl]
