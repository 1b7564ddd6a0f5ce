source [file dirname [info script]]/lib.tcl

set failures {}
proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "CHECK PASS $name"
  } else {
    puts "CHECK FAIL $name: $detail"
    lappend failures $name
  }
}

read_libraries
read_db $build_dir/place_gp.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CONSTRAINTS THAT MATCH NOTHING
# Each pattern of each query in the SDC is looked up alone, so one dead
# pattern in a list is found too.
set dead_patterns {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::sdc_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set flags {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-of_objects -filter -hierarchical -regexp -nocase -quiet}} {
        lappend flags $word
        if {$word in {-of_objects -filter}} {
          incr i
          lappend flags [lindex $args $i]
        }
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $flags && "-of_objects" ni $flags} {
      foreach pattern $patterns {
        if {[llength [::sdc_QUERY -quiet {*}$flags $pattern]] == 0} {
          lappend ::dead_patterns "QUERY $pattern"
        }
      }
    }
    return [::sdc_QUERY {*}$args]
  }]
}
read_constraints ideal
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::sdc_$query ::$query
}
check sdc_matches [expr {[llength $dead_patterns] == 0}] [join $dead_patterns ", "]

# UNCONSTRAINED ENDPOINTS
# An endpoint that only a set_max_delay reaches (the reset synchronizers'
# first stages) is bounded, as sign-off reads it.
set_parasitic_estimates
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
check clocks_and_loops [expr {$setup_report eq ""}] $setup_report

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_report [sta::redirect_string_end]
set open_ends {}
set bounded 0
foreach line [split $endpoint_report "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set by_exception 0
  foreach path [find_timing_paths -path_delay max -to $pin -group_path_count 10 -endpoint_path_count 10] {
    if {[$path is_path_delay]} {
      set by_exception 1
    }
  }
  if {$by_exception} {
    incr bounded
  } else {
    lappend open_ends $name
  }
}
check constrained [expr {[llength $open_ends] == 0 && ([string trim $endpoint_report] eq "" || $bounded > 0)}] \
  "[llength $open_ends] unconstrained endpoints, such as [lrange $open_ends 0 4]; $bounded bounded by set_max_delay alone"

# MACROS
# Inside the core, on the manufacturing grid, in the set orientation, clear of each
# other's halos and of every standard cell.
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] hasManufacturingGrid] ? [[ord::get_db_tech] getManufacturingGrid] : 1}]
set macros [find_instances */u_macro]
set problems {}
foreach {pattern place} $macro_place {
  set inst [find_instance $pattern]
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend problems "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ne [dict get $place orient]} {
    lappend problems "$name is [$inst getOrient], not [dict get $place orient]"
  }
}
set halo [um $macro_halo]
foreach a $macros {
  foreach b $macros {
    if {$a eq $b} {
      continue
    }
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      lappend problems "[$a getName] overlaps [$b getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set c [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$c xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$c xMax] && [$c yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$c yMax]} {
      lappend problems "[$inst getName] lies in the halo of [$macro getName]"
    }
  }
}
check macros [expr {[llength $problems] == 0}] [join [lrange $problems 0 9] "; "]

# SUPPLY PINS
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
check supply_pins [expr {[llength $open_supplies] == 0}] "[llength $open_supplies] open, such as [lrange $open_supplies 0 4]"

# The grid itself must reach every cell once they stand on rows.
detailed_placement
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  check grid_$net $ok $message
}

if {[llength $failures] > 0} {
  fail "CI checks failed: $failures"
}
puts "CHECK all passed"
