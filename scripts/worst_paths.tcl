# INPUTS
foreach name {PATHS_DEF PATHS_SPEF PATHS_SDC PATHS_CORNER PATHS_OUT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "FAIL worst paths: $name is not set"
    exit 1
  }
}
set corner $::env(PATHS_CORNER)
set side [dict get {SS max FF min} $corner]
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 10}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]

# LIBRARIES AND LAYOUT
set dir $platform_dir/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $dir/asap7sc7p5t_[format $pattern $flavour $corner]
  }
}
read_liberty $dir/fakeram_256x128.lib
read_liberty $dir/fakeram7_256x32.lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_def $::env(PATHS_DEF)

# The SDC follows the parasitics, as in the sign-off session.
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# WORST ENDPOINTS
# One line an endpoint: slack, endpoint, startpoint, launch and capture
# clocks, logic depth, then the full path.
set paths [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts "FAIL worst paths: no path was found"
  exit 1
}
# A bounded path from a reset port has no launching clock.
proc clock_name {clock} {
  return [expr {$clock in {NULL {}} ? "none" : [get_name $clock]}]
}

set rows {}
foreach path $paths {
  lappend rows [list [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]] \
    [get_full_name [get_property $path startpoint]] [clock_name [get_property $path startpoint_clock]] \
    [clock_name [get_property $path endpoint_clock]] [llength [get_property $path points]]]
}
set channel [open $::env(PATHS_OUT) w]
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
  puts $channel [join [lreplace $row 0 0 [format %.1f [lindex $row 0]]] \t]
}
close $channel
report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $::env(PATHS_OUT).rpt
puts "worst paths: [llength $paths] written to $::env(PATHS_OUT)"
