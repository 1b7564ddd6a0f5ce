source [file dirname [info script]]/lib.tcl
load_stage cts propagated

# Repair buffers may take the room that the padding kept around the file's
# cells while they were placed.
pad_register_file 0

# GLOBAL ROUTE
# Signals stay on M1 to M7: M8 and M9 belong to the SoC grid.
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# REPAIR ON ROUTED ESTIMATES
# The port budgets' reference register is taken again on the routed estimates.
estimate_parasitics -global_routing
read_constraints propagated
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_connect

# Cells moved by the repair are routed again from scratch.
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas
check_antennas

report_stage grt
save_stage grt
