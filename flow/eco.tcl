source [file dirname [info script]]/lib.tcl
load_stage route propagated

# Fill takes the room that the padding kept free around the file's cells.
pad_register_file 0

set block [ord::get_db_block]
extract_and_annotate $build_dir/route.spef
set before [worst_slacks]
puts "before the ECO: $before"

# ECO ROUND
# Only when the routed layout misses setup or hold by the ECO's margins.
# Standing cells are locked while new and resized ones are legalized, and
# every net that touches a changed cell is routed again.
if {[dict get $before setup] < $eco_setup_margin || [dict get $before hold] < $eco_hold_margin} {
  remove_fillers
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization {*}$hold_repair_options
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization

  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $state $name] || [dict get $state $name] ne $now} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "ECO: [llength $changed] cells changed, [dict size $nets] nets routed again"

  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  puts "router violations after the ECO: [router_violations $build_dir/reports/eco_drc.rpt]"
  extract_and_annotate $build_dir/eco.spef
  puts "after the ECO: [worst_slacks]"
} else {
  puts "ECO: nothing to repair"
}

report_stage eco
save_stage eco
