# LAYOUT FLOW, 1.2 GHZ GRADE
# Functional clocks of the grade with scan_en and scan_mode left free, as in the 1.0 GHz flow.
set gre_core_period 833.3
set gre_cfg_period 1666.6
set gre_test_value free

source [file join [file dirname [info script]] gre_common.sdc]
