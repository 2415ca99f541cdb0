set core_mode func
source [file join [file dirname [info script]] core.sdc]
