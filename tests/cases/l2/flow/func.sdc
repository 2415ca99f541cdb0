set l2_mode func
source [file join [file dirname [info script]] l2.sdc]
