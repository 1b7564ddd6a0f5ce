
# 1.2 GHZ GRADE
# Values of the 1.2 GHz grade that differ from the 1.0 GHz one. This file is
# read after flow/settings.tcl, section by section.

# CLOCK TREE
# The tree builder left five word gates and both lane gates whole on this
# grade's placement, and the tree came out with 66.6 ps of skew at SS.
set cts_gate_group_size 64

# RECOVERY
set recover_setup_margin 10
