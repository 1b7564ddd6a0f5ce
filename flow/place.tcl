source [file dirname [info script]]/lib.tcl
load_stage place_gp

# LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# TIMING REPAIR
# Setup is repaired against the slow corner, which binds; hold waits for the
# tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
