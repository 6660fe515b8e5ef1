# Functional mode of sfs at 1.35 GHz

set core_period 740.7
source [file join [file dirname [info script]] sfs_functional.sdc]
