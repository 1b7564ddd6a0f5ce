
# 1.2 GHZ GRADE
# Values of the 1.2 GHz grade that differ from the 1.0 GHz one. This file is
# read after flow/settings.tcl, section by section.

# CLOCK TREE
# The register file's gate copies come latest in this grade's tree, so no
# SRAM is clocked before the earliest flop. clk_cfg keeps release 2.0's
# balance: the one trial with the offset missed setup by 37 ps on a report
# table address path, and this grade has no hold-buffer target (plan, gate
# structure).
set cts_balance_offset 0
set cts_sram_clock_lead 0

# RECOVERY
# In this grade's layouts the detailed routes never lowered the worst setup
# slack below the recovery's estimate (0.0, +6.6 and +7.8 ps), while the
# recovery's own new routes after its hold repair took it 14.8 to 15.8 ps
# down, which the stage mends by restoring at most 11 cells. The margin stays
# at 10 ps, as in the 1.0 GHz grade.
set recover_setup_margin 10

# ECO
# This grade holds at least 0 ps at sign-off: 4.9 ps with 1 ps to spare.
set eco_hold_margin 6
