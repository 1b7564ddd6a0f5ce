# LAYOUT FLOW
# Functional clocks with scan_en and scan_mode left free, so that the shift paths get hold repair and
# scan_en gets a buffer tree. Sign-off holds both by case analysis in each of its modes.
set gre_core_period 1000
set gre_cfg_period 2000
set gre_test_value free

source [file join [file dirname [info script]] gre_common.sdc]
