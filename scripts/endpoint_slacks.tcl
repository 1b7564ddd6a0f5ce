# INPUTS
foreach name {SLACK_SPEF SLACK_SDC SLACK_CORNERS SLACK_OUT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "FAIL endpoint slacks: $name is not set"
    exit 1
  }
}
set corners $::env(SLACK_CORNERS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(SLACK_THREADS)] ? $::env(SLACK_THREADS) : 4}]

# LIBRARIES
proc corner_libraries {tag} {
  global platform_dir
  set dir $platform_dir/lib/NLDM
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $dir/asap7sc7p5t_[format $pattern $flavour $tag]
    }
  }
  lappend files $dir/fakeram_256x128.lib $dir/fakeram7_256x32.lib
  return $files
}

if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries [string toupper $corner]] {
      read_liberty -corner $corner $file
    }
  }
} else {
  foreach file [corner_libraries [string toupper $corners]] {
    read_liberty $file
  }
  set ::env(SIGNOFF_ROLE) [dict get {ss slow ff fast} $corners]
}

# LAYOUT
if {[info exists ::env(SLACK_ODB)]} {
  read_db $::env(SLACK_ODB)
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x128.lef
  read_lef $platform_dir/lef/fakeram7_256x32.lef
  read_def $::env(SLACK_DEF)
}

# PARASITICS, THEN CONSTRAINTS
# The port budgets pick their reference register when the SDC is read, so
# the SDC follows the parasitics, as the sign-off session reads them.
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SLACK_SPEF)
  }
} else {
  read_spef $::env(SLACK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# EVERY ENDPOINT
# Setup at the slow corner and hold at the fast one, one line an endpoint.
set channel [open $::env(SLACK_OUT) w]
set count 0
foreach {side corner} {max ss min ff} {
  if {$corner ni $corners} {
    continue
  }
  set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach path [find_timing_paths -path_delay $side {*}$options -group_path_count 10000000 -endpoint_path_count 1] {
    puts $channel "$side\t[get_full_name [$path pin]]\t[format %.2f [sta::time_sta_ui [$path slack]]]"
    incr count
  }
}
close $channel
if {$count == 0} {
  puts "FAIL endpoint slacks: no endpoint was timed"
  exit 1
}
puts "endpoint slacks: $count endpoints written to $::env(SLACK_OUT)"
