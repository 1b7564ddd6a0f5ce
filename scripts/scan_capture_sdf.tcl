# INPUTS
foreach name {CAPTURE_DEF CAPTURE_SPEF CAPTURE_CORNER CAPTURE_SDF FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "FAIL scan_capture: $name is not set"
    exit 1
  }
}
foreach name {CAPTURE_DEF CAPTURE_SPEF} {
  if {![file readable $::env($name)]} {
    puts "FAIL scan_capture: cannot read $::env($name)"
    exit 1
  }
}
set corner [string toupper $::env(CAPTURE_CORNER)]
if {$corner ni {SS FF}} {
  puts "FAIL scan_capture: corner $corner is neither SS nor FF"
  exit 1
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(CAPTURE_THREADS)] ? $::env(CAPTURE_THREADS) : 4}]

# LIBRARIES OF ONE CORNER
source [file join [file dirname [info script]] views_kit.tcl]
read_kit_liberty $corner [file dirname $::env(CAPTURE_SDF)]

# LAYOUT AND PARASITICS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_def $::env(CAPTURE_DEF)
read_spef $::env(CAPTURE_SPEF)

# Drivers without parasitics get no wire delay. Unread inputs and unloaded
# adder outputs are expected among them, and make holds the count to a limit.
report_parasitic_annotation

# SDF
write_sdf -digits 4 -no_timestamp -no_version $::env(CAPTURE_SDF)
puts "DONE scan_capture sdf $corner $::env(CAPTURE_SDF)"
