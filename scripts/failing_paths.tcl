# INPUTS
foreach name {PATHS_DEF PATHS_SPEF PATHS_SDC PATHS_CORNER PATHS_OUT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "FAIL failing paths: $name is not set"
    exit 1
  }
}
set corner $::env(PATHS_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# LIBRARIES AND LAYOUT
foreach flavour {LVT RVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $pattern $flavour $corner]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_def $::env(PATHS_DEF)

# PARASITICS, THEN CONSTRAINTS
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast TT typical} $corner]
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# EVERY ENDPOINT UNDER THE BOUND
# One line an endpoint: side, endpoint, startpoint, launch and capture clock, slack in ps.
set bound [expr {[info exists ::env(PATHS_BOUND_PS)] ? $::env(PATHS_BOUND_PS) : 0}]
set side [dict get {SS max FF min TT max} $corner]
set channel [open $::env(PATHS_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max $bound] {
  set start [get_property $path startpoint]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  puts $channel [join [list $side [get_full_name [$path pin]] [get_full_name $start] \
    [expr {$launch eq "" ? "none" : [get_name $launch]}] [expr {$capture eq "" ? "none" : [get_name $capture]}] \
    [format %.2f [sta::time_sta_ui [$path slack]]]] \t]
  incr count
}
close $channel
puts "failing paths: $count endpoints under $bound ps written to $::env(PATHS_OUT)"
