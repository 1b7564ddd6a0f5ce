source [file dirname [info script]]/lib.tcl
load_stage scan

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN
file mkdir $build_dir/reports
source [file dirname [info script]]/scan_stitch.tcl

# PORT BUFFERS
# Every port that switches meets one buffer of its own, so the outside sees
# one cell's load and drive.
buffer_ports -inputs -outputs

# The scan enable reaches every flop: repair gives it a buffer tree of its own.
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

report_stage place_gp
save_stage place_gp
