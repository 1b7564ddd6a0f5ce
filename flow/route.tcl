source [file dirname [info script]]/lib.tcl
load_stage recover propagated

# Fill takes the room that the padding kept free around the file's cells.
pad_register_file 0

# FILL
# Fill and decap go in ahead of the router, so no cell lands beside a
# finished wire.
filler_placement $filler_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
# The router keeps off M1: its wires there changed the width of M1 over the
# cells' V0 cuts, which the deck's V0.M1.AUX.3 rule refuses.
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1

# ANTENNAS
check_antennas -report_file $build_dir/reports/antenna.rpt

# FIGURES
set drc_count [router_violations $build_dir/reports/route_drc.rpt]
puts "router violations: $drc_count"
set channel [open $build_dir/reports/route.rpt w]
puts $channel "router_violations $drc_count"
close $channel

save_stage route
