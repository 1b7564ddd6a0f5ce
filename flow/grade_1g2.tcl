
# 1.2 GHZ GRADE
# Values of the 1.2 GHz grade that differ from the 1.0 GHz one. This file is
# read after flow/settings.tcl, section by section.

# CLOCK TREE
# The tree builder left five word gates and both lane gates whole on this
# grade's placement, and the tree came out with 66.6 ps of skew at SS.
set cts_gate_group_size 64

# RECOVERY
# In this grade's layouts the detailed routes never lowered the worst setup
# slack below the recovery's estimate (0.0, +6.6 and +7.8 ps), while the
# recovery's own new routes after its hold repair took it 14.8 to 15.8 ps
# down, which the stage mends by restoring at most 11 cells. The margin stays
# at 10 ps, as in the 1.0 GHz grade.
set recover_setup_margin 10
