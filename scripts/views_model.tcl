# INPUTS
foreach name {FLOW_HOME VIEWS_DIR VIEWS_WORK VIEWS_MODE VIEWS_CORNER} {
  if {![info exists ::env($name)]} {
    puts "FAIL model: $name is not set"
    exit 1
  }
}
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set tag [string toupper $corner]
set label "$mode $tag"
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set liberty $views/gre_${mode}_$corner.lib
set sdc $views/gre_${mode}_$corner.sdc
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set driver_library $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
foreach file [list $liberty $views/gre.lef $views/gre.v $sdc $platform_dir/lef/asap7_tech_1x_201209.lef $driver_library] {
  if {![file readable $file]} {
    puts "FAIL model $label: cannot read $file"
    exit 1
  }
}
file mkdir $work

# PORT GROUPS
switch $mode {
  func {
    # The specification's budgets in ps, on clk_core at 1 GHz and clk_cfg at 500 MHz.
    set groups {
      {report_stream clk_core 450 {rpt_tvalid rpt_tdata[*] rpt_tlast} {rpt_tready}}
      {command       clk_core 400 {cmd_valid cmd_data[*] cmd_last} {cmd_ready}}
      {results       clk_core 400 {res_tready} {res_tvalid res_tdata[*] res_tlast}}
      {axi4_lite     clk_cfg 1100 {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready}
                                 {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid cfg_rdata[*] cfg_rresp[*]}}
    }
    set periods {clk_core 1000 clk_cfg 2000}
    set test_value 0
  }
  shift {
    # Both clocks shift at 100 MHz, and the test controller and the block each
    # take half a cycle at the scan ports. Chains 0 to 14 run on clk_core and
    # chain 15 on clk_cfg.
    set core_in {}
    set core_out {}
    for {set chain 0} {$chain < 15} {incr chain} {
      lappend core_in "scan_in\[$chain\]"
      lappend core_out "scan_out\[$chain\]"
    }
    set groups [list \
      [list scan_core clk_core 5000 $core_in $core_out] \
      [list scan_cfg clk_cfg 5000 {scan_in[15]} {scan_out[15]}]]
    set periods {clk_core 10000 clk_cfg 10000}
    set test_value 1
  }
  default {
    puts "FAIL model $label: no port groups for mode $mode"
    exit 1
  }
}
set setup_uncertainty {clk_core 30 clk_cfg 60}
set hold_uncertainty 8

# STATED REFERENCE
# The header of the mode's SDC gives each clock's arrival at the reference
# register, early and late.
set channel [open $sdc]
set text [read $channel]
close $channel
dict for {clock period} $periods {
  if {![regexp -line "^# $clock +(\[-0-9.\]+) +(\[-0-9.\]+) +(\[-0-9.\]+) +\\S+\$" $text -> mean early late]} {
    puts "FAIL model $label: no reference arrival of $clock in [file tail $sdc]"
    exit 1
  }
  dict set reference $clock [list $mean $early $late]
  puts [format "model %s: %s reference mean %.1f ps, early %.1f ps, late %.1f ps" $label $clock $mean $early $late]
}

# WRAPPER
# One instance of the block, with every port straight to a port of the wrapper.
set channel [open $views/gre.v]
set netlist [read $channel]
close $channel
set declarations [regexp -all -line -inline {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $netlist]
if {![llength $declarations]} {
  puts "FAIL model $label: no port declarations in gre.v"
  exit 1
}
set names {}
set lines {}
foreach {line direction range name} $declarations {
  lappend names $name
  lappend lines "  $direction $range$name;"
}
set wrapper $work/gre_soc.v
set channel [open $wrapper w]
puts $channel "module gre_soc ([join $names {, }]);"
puts $channel [join $lines \n]
puts $channel "  gre u_gre ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
puts $channel "endmodule"
close $channel

# VIEWS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $views/gre.lef
read_liberty $driver_library
read_liberty $liberty
read_verilog $wrapper
link_design gre_soc

# LEF AND LIBERTY PINS
set master [[ord::get_db] findMaster gre]
set cell [sta::find_liberty_cell gre]
if {$master eq "NULL" || $cell eq "NULL"} {
  puts "FAIL model $label: gre is missing from the LEF or the Liberty"
  exit 1
}
if {[get_libs -quiet gre_${mode}_$corner] eq ""} {
  puts "FAIL model $label: [file tail $liberty] holds no library gre_${mode}_$corner"
  exit 1
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  lappend lef_pins [$mterm getName]
}
set liberty_pins {}
foreach pin [get_pins u_gre/*] {
  if {[sta::liberty_port_direction [$pin liberty_port]] in {power ground}} continue
  lappend liberty_pins [get_name [$pin port]]
}
set missing [lmap name $lef_pins { if {$name in $liberty_pins} continue; set name }]
set extra [lmap name $liberty_pins { if {$name in $lef_pins} continue; set name }]
puts "model $label: [llength $lef_pins] LEF signal pins, [llength $liberty_pins] pins of the linked Liberty cell"
if {[llength $missing] || [llength $extra]} {
  puts "FAIL model $label: pins only in the LEF: [lrange $missing 0 9], only in the Liberty: [lrange $extra 0 9]"
  exit 1
}

# SOC CONTEXT
# The model's arcs count from the block's clock pins and hold its own tree,
# so the clocks are propagated there. As ideal clocks, OpenSTA would take the
# model's min and max clock tree paths (the extremes of the tree) as the
# latency of every port register. The model's clock-to-output arcs are
# nominal, so the SoC's 5% derate applies to them as to its own cells.
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
  set_propagated_clock [get_clocks $clock]
  set_clock_uncertainty -setup [dict get $setup_uncertainty $clock] [get_clocks $clock]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks $clock]
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_case_analysis $test_value [get_ports {scan_mode scan_en}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The neighbours' registers sit on trees built to the block's mean insertion
# delay. Each budget counts from the reference that the SDC states, its late
# arrival in max paths and its early arrival in min paths.
foreach group $groups {
  lassign $group name clock budget inputs outputs
  lassign [dict get $reference $clock] mean early late
  set_input_delay -clock $clock -max [expr {$budget + $late}] [get_ports $inputs]
  set_input_delay -clock $clock -min $early [get_ports $inputs]
  set_output_delay -clock $clock -max [expr {$budget - $late}] [get_ports $outputs]
  set_output_delay -clock $clock -min [expr {-$early}] [get_ports $outputs]
}

# BUDGETS
proc worst_path {min_max args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc ps {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

set failed 0
puts "model $label: worst slack of each group, and its clock-to-output range at the outputs, in ps"
puts [format "%-14s %8s %10s %10s %10s %10s %10s %10s" group budget in_setup in_hold out_setup out_hold out_max out_min]
foreach group $groups {
  lassign $group name clock budget inputs outputs
  set figures {}
  foreach {from_to ports} [list -from $inputs -to $outputs] {
    foreach min_max {max min} {
      set end [worst_path $min_max $from_to [get_ports $ports]]
      if {$end eq ""} {
        puts "FAIL model $label: $name has no $min_max path $from_to its ports"
        set failed 1
        lappend figures {} {}
        continue
      }
      set slack [sta::time_sta_ui [$end slack]]
      lappend figures $slack [sta::time_sta_ui [$end data_arrival_time]]
      if {$slack < 0} {
        puts [format "FAIL model %s: %s %s slack %.1f ps %s %s" $label $name $min_max $slack $from_to [get_full_name [[$end vertex] pin]]]
        set failed 1
      }
    }
  }
  lassign $figures in_setup - in_hold - out_setup out_max out_hold out_min
  puts [format "%-14s %8s %10s %10s %10s %10s %10s %10s" $name $budget \
    [ps $in_setup] [ps $in_hold] [ps $out_setup] [ps $out_hold] [ps $out_max] [ps $out_min]]
}

# SCAN PORTS
# Each chain has its own pair of ports, so in shift mode every scan port must
# have setup and hold paths of its own, not only the worst of its group.
if {$mode eq "shift"} {
  set count 0
  foreach group $groups {
    lassign $group name clock budget inputs outputs
    foreach {from_to ports} [list -from $inputs -to $outputs] {
      foreach port $ports {
        incr count
        foreach min_max {max min} {
          if {[worst_path $min_max $from_to [get_ports $port]] eq ""} {
            puts "FAIL model $label: $port has no $min_max path"
            set failed 1
          }
        }
      }
    }
  }
  puts "model $label: $count scan ports, each checked for setup and hold paths of its own"
}

if {$failed} {
  exit 1
}
puts "PASS model $label"
