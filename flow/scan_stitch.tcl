# SCAN STITCH BY LOCATION
# Chains 0 to 14 take the clk_core flops in vertical strips, west to east;
# the last chain takes every clk_cfg flop. Each chain runs up the west half
# of its strip and back down the east half, so both ends lie near the south
# edge where the scan ports are.

source [file dirname [info script]]/scan_lib.tcl
set block [ord::get_db_block]

# U-shaped order over one strip of flops
proc strip_order {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] {lindex $entry 0}]
}

# FLOPS BY CLOCK
array set flops [scan_flops_by_clock]

# CHAINS
set core_chains [expr {$scan_chain_count - 1}]
set core_flops [lsort -integer -index 1 [lmap inst $flops(clk_core) {list $inst {*}[centre $inst]}]]
set total [llength $core_flops]
set strips {}
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {$i * $total / $core_chains}]
  set last [expr {($i + 1) * $total / $core_chains - 1}]
  lappend strips [strip_order [lmap entry [lrange $core_flops $first $last] {lindex $entry 0}]]
}

# Strips go to the scan ports in the order of the ports along the edge.
foreach chain [core_scan_ports] strip $strips {
  set chains($chain) $strip
}
set chains($scan_cfg_chain) [strip_order $flops(clk_cfg)]

set scan_enable [port_net scan_en]
for {set i 0} {$i < $scan_chain_count} {incr i} {
  if {[llength $chains($i)] == 0} {
    fail "scan chain $i is empty"
  }
  stitch_chain $i [port_net "scan_in\[$i\]"] $chains($i) $scan_enable
}
write_chain_report $build_dir/reports/scan_chains.rpt chains

remove_unloaded_ties
puts "scan stitch: [llength $flops(clk_core)] clk_core flops in $core_chains chains, [llength $flops(clk_cfg)] clk_cfg flops in one"
