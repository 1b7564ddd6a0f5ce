# LIBRARIES AND NETLIST
suppress_message STA 1212
foreach lef $::env(TIMING_LEFS) { read_lef $lef }
foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)

# CONSTRAINTS
read_sdc $::env(TIMING_SDC)

# REPORTS
set out $::env(TIMING_OUT)
file mkdir $out
check_setup -verbose > $out/check_setup.txt
report_disabled_edges > $out/disabled_edges.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold_paths.txt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 > $out/setup_ends.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
