set core_mode test
source [file join [file dirname [info script]] core.sdc]
