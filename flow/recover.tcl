source [file dirname [info script]]/lib.tcl
load_stage grt propagated
pad_register_file 0

# RECOVERY ON ROUTED ESTIMATES
# Repair before this stage sizes cells up and lowers their threshold voltage
# on paths that the tree and the routes later leave with slack. Here every
# path gives back what it holds above the setup margin, by smaller cells and
# higher threshold voltages.
estimate_parasitics -global_routing
read_constraints propagated
estimate_parasitics -global_routing
report_cell_usage
repair_timing -recover_power $recover_percent -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_connect
report_cell_usage

global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

repair_antennas
check_antennas

report_stage recover
save_stage recover
