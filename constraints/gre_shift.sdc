# SCAN SHIFT MODE
set gre_core_period 10000
set gre_cfg_period 10000
set gre_test_value 1

source [file join [file dirname [info script]] gre_common.sdc]
