# FUNCTIONAL MODE
set gre_core_period 1000
set gre_cfg_period 2000
set gre_test_value 0

source [file join [file dirname [info script]] gre_common.sdc]
