# Functional mode of sfs at 1.5 GHz

set core_period 666.6
source [file join [file dirname [info script]] sfs_functional.sdc]
