# FUNCTIONAL MODE, 1.2 GHZ GRADE
# clk_cfg stays half of clk_core, from the same PLL with aligned edges.
set gre_core_period 833.3
set gre_cfg_period 1666.6
set gre_test_value 0

source [file join [file dirname [info script]] gre_common.sdc]
