
# 1.2 GHZ GRADE
# Values of the 1.2 GHz grade that differ from the 1.0 GHz one. This file is
# read after flow/settings.tcl, section by section.

# RECOVERY
set recover_setup_margin 10
