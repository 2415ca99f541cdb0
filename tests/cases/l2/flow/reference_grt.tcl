source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] ../../core/flow/release_dont_touch.tcl]
