# DDR5-6000 grade, 1.5 GHz core
set core_period 666.7
source [file join [file dirname [info script]] func_common.sdc]
