source [file dirname [info script]]/lib.tcl

# Core outline at the target utilization and aspect, from the netlist's own
# cell and macro area. The figures are typed into the settings once.
foreach lef [lef_files] {
  read_lef $lef
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design gre

set area [cell_area]
set core_area [expr {$area / $target_utilization}]
set rows [expr {int(ceil(sqrt($core_area / $target_aspect) / $row_height))}]
set height [expr {$rows * $row_height}]
set sites [expr {int(round($height * $target_aspect / $site_width))}]
set width [expr {$sites * $site_width}]
puts "netlist area [format %.1f $area] um2 ([llength [[ord::get_db_block] getInsts]] instances)"
puts "set core_width [format %.3f $width]"
puts "set core_height [format %.3f $height]"
puts "utilization [format %.2f [expr {100 * $area / $width / $height}]]%, aspect [format %.4f [expr {$width / $height}]]"
