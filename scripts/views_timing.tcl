source [file dirname [info script]]/views_kit.tcl

# INPUTS
foreach name {FLOW_HOME VIEWS_DIR VIEWS_WORK VIEWS_MODE VIEWS_CORNER SIGNOFF_REPORTS SETUP_TOLERANCE_PS HOLD_TOLERANCE_PS} {
  if {![info exists ::env($name)]} {
    puts "FAIL timing: $name is not set"
    exit 1
  }
}
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set label "$mode [string toupper $corner]"
set views $::env(VIEWS_DIR)
set netlist $views/gre.v
set spef $views/gre_$corner.spef
set sdc $views/gre_${mode}_$corner.sdc
set reports $::env(SIGNOFF_REPORTS)/$mode/[string toupper $corner]
foreach file [list $netlist $spef $sdc $reports/setup.rpt $reports/hold.rpt] {
  if {![file readable $file]} {
    puts "FAIL timing $label: cannot read $file"
    exit 1
  }
}

# SIGN-OFF FIGURES
proc worst_reported_slack {report} {
  set channel [open $report]
  set slacks [regexp -all -line -inline {^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)} [read $channel]]
  close $channel
  if {![llength $slacks]} {
    return ""
  }
  set values [lmap {line value} $slacks { set value }]
  return [expr {[tcl::mathfunc::min {*}$values] * 1000.0}]
}

set reference(setup) [worst_reported_slack $reports/setup.rpt]
set reference(hold) [worst_reported_slack $reports/hold.rpt]
foreach side {setup hold} {
  if {$reference($side) eq ""} {
    puts "FAIL timing $label: no slack in $reports/$side.rpt"
    exit 1
  }
}

# KIT AND VIEWS
if {[catch { read_kit_liberty $corner $::env(VIEWS_WORK) } message]} {
  puts "FAIL timing $label: $message"
  exit 1
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_256x32.lef] {
  read_lef $lef_dir/$lef
}
read_verilog $netlist
link_design gre
read_spef $spef
read_sdc $sdc

# ANNOTATION
# Every net with a driver and a load must have extracted parasitics. The
# netlist leaves some adders' CON outputs without a load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts "FAIL timing $label: no annotation report"
  exit 1
}
set bare {}
foreach {line name} [regexp -all -line -inline {^ (\S+)$} $annotation] {
  # An unread input has no net.
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      continue
    }
  } else {
    # An output with no net at all drives nothing.
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
  }
  if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
puts "timing $label: [llength $bare] loaded nets without parasitics"
if {[llength $bare]} {
  puts "FAIL timing $label: no parasitics on the loaded nets of [lrange $bare 0 9]"
  exit 1
}

# WORST SLACKS
foreach side {setup hold} min_max {max min} {
  set slack($side) [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

# CLOCKED REGISTERS
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if {[sta::vertex_worst_arrival_path_rf $vertex rise max] eq "NULL"} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "timing $label: [llength [all_registers -clock_pins]] register clock pins, [llength $unclocked] without a rising clock edge"
if {[llength $unclocked]} {
  puts "FAIL timing $label: no rising clock edge reaches [llength $unclocked] register clock pins, such as [lindex $unclocked 0]"
  exit 1
}

# AGAINST SIGN-OFF
set failed 0
foreach side {setup hold} {
  set difference [expr {$slack($side) - $reference($side)}]
  set tolerance $::env([string toupper $side]_TOLERANCE_PS)
  puts [format "timing %s %s: WNS %.2f ps, sign-off %.1f ps, difference %+.1f ps (tolerance %s ps)" \
    $label $side $slack($side) $reference($side) $difference $tolerance]
  if {abs($difference) > $tolerance} {
    puts [format "FAIL timing %s %s: WNS %.1f ps is %.1f ps from the sign-off figure" $label $side $slack($side) [expr {abs($difference)}]]
    set failed 1
  }
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded
if {$failed} {
  exit 1
}
puts "PASS timing $label"
