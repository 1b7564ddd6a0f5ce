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
repair_timing -recover_power $recover_percent -setup_margin $recover_setup_margin

# THRESHOLD VOLTAGE BY SLACK
# Each cell outside the clock network moves to the next higher threshold
# voltage (SLVT to LVT, LVT to RVT) where the worst setup slack through its
# pins stays above the margin. Cells go in order of falling slack, and a swap
# that leaves less than the margin is taken back. The footprint stays, so
# nothing moves.
proc worst_pin_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ni {input output}} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc in_clock_network {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set db [ord::get_db]
set block [ord::get_db_block]
set raised [dict create]
foreach {from to} $recover_vt_steps {
  set candidates {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_75t_$from $name] || [$inst isFixed] || [in_clock_network $inst]} {
      continue
    }
    set master [$db findMaster [regsub "_75t_$from\$" $name "_75t_$to"]]
    if {$master eq "NULL"} {
      continue
    }
    lappend candidates [list $inst [worst_pin_slack $inst] $master]
  }
  set swapped 0
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    lassign $entry inst slack master
    if {$slack < $recover_setup_margin} {
      break
    }
    set old [$inst getMaster]
    $inst swapMaster $master
    if {[worst_pin_slack $inst] < $recover_setup_margin} {
      $inst swapMaster $old
    } else {
      set key [get_full_name [get_cells [$inst getName]]]
      if {![dict exists $raised $key]} {
        dict set raised $key [list $inst $old]
      }
      incr swapped
    }
  }
  puts "threshold voltage $from to $to: $swapped of [llength $candidates] cells"
}
report_wns
report_worst_slack -min

repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_connect
report_cell_usage

global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns

# SETUP ON THE NEW ROUTES
# The routes above differ from those that the swaps were judged on, and in
# release 1.1 they took the worst slack 16 ps down, past the margin. Where
# they leave a miss, the cells on the missing paths that this stage raised go
# back to their first threshold voltage, path by path, which moves nothing
# and keeps the routes. Repair by sizing follows only if that is not enough.
set routed [worst_slacks]
puts "after the new routes: $routed"
set restored 0
for {set round 0} {$round < 10 && [dict get [worst_slacks] setup] < $setup_margin} {incr round} {
  set count 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[catch {get_full_name [get_cells -of_objects $pin]} key] || ![dict exists $raised $key]} {
        continue
      }
      lassign [dict get $raised $key] inst master
      $inst swapMaster $master
      dict unset raised $key
      incr count
    }
  }
  incr restored $count
  if {$count == 0} {
    break
  }
}
puts "threshold voltage restored on missing paths: $restored cells, setup now [dict get [worst_slacks] setup]"

if {[dict get [worst_slacks] setup] < $setup_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion.rpt
  estimate_parasitics -global_routing
  report_wns
}

repair_antennas
check_antennas

report_stage recover
save_stage recover
