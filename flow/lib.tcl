# PATHS FROM MAKE
foreach name {FLOW_SETTINGS FLOW_BUILD FLOW_NETLIST FLOW_SDC} {
  if {![info exists ::env($name)]} {
    error "$name is not set: run the stages through make"
  }
}
source $::env(FLOW_SETTINGS)

# Options that only the place-and-route tool knows come from its hook file.
if {[info exists ::env(FLOW_TOOL_HOOK)] && $::env(FLOW_TOOL_HOOK) ne ""} {
  source $::env(FLOW_TOOL_HOOK)
}
set build_dir $::env(FLOW_BUILD)
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(FLOW_SDC)}]
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# LIBRARIES
proc library_files {corner} {
  global platform_dir vt_tags corner_files macro_masters
  set tag $corner_files($corner)
  set dir $platform_dir/lib/NLDM
  set files {}
  foreach vt $vt_tags {
    set v ${vt}VT
    lappend files $dir/asap7sc7p5t_AO_${v}_${tag}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_INVBUF_${v}_${tag}_nldm_220122.lib.gz
    lappend files $dir/asap7sc7p5t_OA_${v}_${tag}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SIMPLE_${v}_${tag}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SEQ_${v}_${tag}_nldm_220123.lib
  }
  # The SRAM views are typical-only; the SDC derates them per corner.
  foreach macro $macro_masters {
    lappend files $dir/$macro.lib
  }
  return $files
}

proc lef_files {} {
  global platform_dir vt_tags macro_masters
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_tags {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    lappend files $platform_dir/lef/$macro.lef
  }
  return $files
}

proc read_libraries {} {
  global corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [library_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc set_parasitic_estimates {} {
  global platform_dir signal_layers clock_layers layer_adjustment
  source $platform_dir/setRC.tcl
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# STAGE DATABASES
proc load_stage {stage {clocks ideal}} {
  global build_dir dont_use_cells hold_delay_cells
  read_libraries
  read_db $build_dir/$stage.odb
  set_parasitic_estimates
  set_dont_use $dont_use_cells
  if {[llength $hold_delay_cells] > 0} {
    unset_dont_use $hold_delay_cells
  }
  read_constraints $clocks
  pad_register_file
}

# Behind the tree the SDC sets port delays from the clock arrivals, so it is
# read with the clocks propagated.
proc read_constraints {clocks} {
  global sdc_file
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
  } else {
    read_sdc $sdc_file
  }
}

# Padding is not kept in the database: each placing stage sets it again.
proc pad_register_file {{sites ""}} {
  global rf_padding
  if {$sites eq ""} {
    set sites $rf_padding
  }
  set names {}
  foreach group [[ord::get_db_block] getGroups] {
    if {[string match slice* [$group getName]]} {
      foreach inst [$group getInsts] {
        lappend names [$inst getName]
      }
    }
  }
  if {[llength $names] > 0} {
    set_placement_padding -instances $names -left $sites -right $sites
  }
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.tmp
  write_def $build_dir/$stage.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/$stage.v
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
}

proc report_stage {stage} {
  global build_dir
  set report $build_dir/reports/$stage.rpt
  file mkdir [file dirname $report]
  report_design_area
  report_tns
  report_wns
  foreach corner [sta::corners] {
    set name [$corner name]
    report_checks -path_delay max -corner $name -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $report.$name.max
    report_checks -path_delay min -corner $name -group_path_count 3 -format full_clock_expanded > $report.$name.min
  }
  set channel [open $report w]
  puts $channel "stage $stage"
  puts $channel "area_um2 [format %.1f [cell_area]]"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner [sta::corners] {
      set c [$corner name]
      puts $channel "setup_wns_${name}_${c} [format %.1f [worst_slack_for $clock max $c]]"
      puts $channel "setup_tns_${name}_${c} [format %.1f [total_slack_for $clock max $c]]"
      puts $channel "hold_wns_${name}_${c} [format %.1f [worst_slack_for $clock min $c]]"
    }
  }
  close $channel
}

# QUERIES
# Netlists name hierarchy with '/' or '.', and the database escapes some
# characters with a backslash: patterns are written with '/' and match the
# name without escapes.
proc name_regexp {pattern} {
  set expression [string map {. \\. * .* ? . / [./] [ \\[ ] \\]} $pattern]
  return "^${expression}\$"
}

proc find_instances {pattern} {
  set expression [name_regexp $pattern]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $expression [plain_name [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_instance {pattern} {
  set found [find_instances $pattern]
  if {[llength $found] != 1} {
    error "$pattern matches [llength $found] instances, not one"
  }
  return [lindex $found 0]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[regexp [name_regexp $pattern] [plain_name $name]]} {
      return 1
    }
  }
  return 0
}

proc cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(CORE|CORE_TIEHIGH|CORE_TIELOW|BLOCK)$} [$master getType]]} {
      set area [expr {$area + double([$master getWidth]) / $dbu * [$master getHeight] / $dbu}]
    }
  }
  return $area
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
  return [format %.3f [expr {floor($value / $pitch + 1e-6) * $pitch}]]
}

# TIMING FIGURES
proc worst_slack_for {clock min_max corner} {
  set paths [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
    -to [all_registers -clock [get_name $clock] -data_pins]]
  set worst ""
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? 0 : $worst}]
}

proc total_slack_for {clock min_max corner} {
  set total 0
  set pins [all_registers -clock [get_name $clock] -data_pins]
  set paths [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -to $pins]
  foreach path $paths {
    set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
  }
  return $total
}

proc fail {message} {
  puts stderr "FLOW ERROR: $message"
  exit 1
}

# EXTRACTED PARASITICS
# One set of extraction rules serves both corners. The constraints are read
# again once the parasitics are in, because the port budgets take their
# reference register from the clock arrivals as they stand when the SDC is
# read. Read before extraction, that register lay up to 16 ps off the mean.
proc extract_and_annotate {spef} {
  global platform_dir corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  read_constraints propagated
}

proc worst_slacks {} {
  return [list setup [sta::time_sta_ui [sta::worst_slack_cmd max]] hold [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# ROUTER VIOLATIONS
proc router_violations {report} {
  if {![file exists $report]} {
    fail "the router wrote no violation report $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}
