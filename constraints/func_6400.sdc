# DDR5-6400 grade, 1.6 GHz core
set core_period 625.0
source [file join [file dirname [info script]] func_common.sdc]
