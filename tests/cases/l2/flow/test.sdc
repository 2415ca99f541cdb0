set l2_mode test
source [file join [file dirname [info script]] l2.sdc]
