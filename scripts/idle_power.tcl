proc fail {message} {
  puts "FAIL idle_power: $message"
  exit 1
}

set signoff_dir $::env(IDLE_SIGNOFF)
set work_dir $::env(IDLE_WORK)
set vcd_file $::env(IDLE_VCD)
set vcd_scope $::env(IDLE_SCOPE)
set x_nets_file $::env(IDLE_X_NETS)
file mkdir [file join $work_dir power]

# SIGN-OFF POWER INPUTS
# Libraries, database, parasitics and port loads come from the sign-off power
# script, as for the workload breakdown. Only the activity differs.
set power_script [file join $signoff_dir power power.tcl]
if {![file readable $power_script]} {
  fail "missing $power_script"
}
namespace eval ::so {}
set channel [open $power_script]
foreach line [split [read $channel] \n] {
  if {[regexp {^set ::so::(libs|odb|spef) } $line]} {
    eval $line
  }
}
close $channel
foreach name {libs odb spef} {
  if {![info exists ::so::$name]} {
    fail "$power_script sets no ::so::$name"
  }
}
set ports_sdc [file join $signoff_dir power ports.sdc]
foreach path [list {*}$::so::libs $::so::odb $::so::spef $ports_sdc $vcd_file $x_nets_file] {
  if {![file readable $path]} {
    fail "missing $path"
  }
}

foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc

# SIMULATED ACTIVITY
# read_vcd needs clocks to check the simulated periods against. With a clock
# defined, though, the power engine gives every pin of its network the full
# clock rate whatever the file says, so a clock gate that is off would count as
# running. The clocks are therefore deleted again, as the sign-off power run
# has none.
set core_period [expr {[info exists ::env(IDLE_CORE_PERIOD_NS)] ? $::env(IDLE_CORE_PERIOD_NS) : 1.0}]
set clock_periods [list clk_core $core_period clk_cfg [expr {2 * $core_period}]]
foreach {clock period} $clock_periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
read_vcd -scope $vcd_scope $vcd_file
delete_clock [all_clocks]

# CELL GROUPS
# Registers are SDFH* (scan) and DFFHQN* (reset synchronizers). Sequential
# cells are those, any other flop or latch of the kit, the clock gates and the
# SRAM macros.
set block [ord::get_db_block]
set registers {}
set sequential [dict create]
set sram_count 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {[string match SDFH* $cell] || [string match DFFHQN* $cell]} {
    lappend registers $inst
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $cell]} {
    dict set sequential $name 1
  } elseif {[[[sta::sta_to_db_inst $inst] getMaster] getType] eq "BLOCK"} {
    dict set sequential $name 1
    incr sram_count
  }
}
if {[llength $registers] == 0 || $sram_count == 0} {
  fail "[llength $registers] registers and $sram_count SRAM macros in $::so::odb"
}

# The clock network is traced from the clock ports through every cell up to
# the register and SRAM clock pins. A clock gate is passed from its CLK pin
# only, and its enable is part of the network.
set clock_pins [dict create]
set clock_cells [dict create]
set nets {}
foreach {clock period} $clock_periods {
  set net [get_nets -quiet $clock]
  if {$net eq ""} {
    fail "no net $clock on the clock port"
  }
  lappend nets $net
}
set seen [dict create]
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  set net_name [get_full_name $net]
  if {[dict exists $seen $net_name]} {
    continue
  }
  dict set seen $net_name 1
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set inst_name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set port [get_property $pin lib_pin_name]
    if {[string match ICG* $cell] && $port ne "CLK"} {
      continue
    }
    if {[dict exists $sequential $inst_name] && ![string match ICG* $cell]} {
      dict set clock_pins [get_full_name $pin] 1
      continue
    }
    dict set clock_cells $inst_name $inst
    foreach cell_pin [get_pins -of_objects $inst] {
      if {[$cell_pin is_pwr_gnd]} {
        continue
      }
      dict set clock_pins [get_full_name $cell_pin] 1
      if {[get_property $cell_pin direction] eq "output"} {
        set out_net [get_nets -quiet -of_objects $cell_pin]
        if {$out_net ne ""} {
          lappend nets $out_net
        }
      }
    }
  }
}

# ANNOTATION
# Every pin with a net counts, as in the sign-off power run. Each must take
# its activity from the file, since any other origin is a guess.
set pins 0
set annotated 0
set left {}
set sequential_pins 0
set sequential_left 0
set clock_left 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set inst_name [get_full_name $inst]
  set is_sequential [dict exists $sequential $inst_name]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {$is_sequential} {
      incr sequential_pins
    }
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
      incr annotated
      continue
    }
    set pin_name [get_full_name $pin]
    lappend left $pin_name
    if {$is_sequential} {
      incr sequential_left
    }
    if {[dict exists $clock_pins $pin_name]} {
      incr clock_left
    }
  }
}
set channel [open [file join $work_dir unannotated.txt] w]
foreach pin_name $left {
  puts $channel $pin_name
}
close $channel
puts "pins $pins, annotated $annotated, left [llength $left]"
puts "sequential cell pins $sequential_pins, left $sequential_left"
puts "clock network: [dict size $clock_cells] cells, [dict size $clock_pins] pins, left $clock_left"
if {[llength $left] > 0} {
  fail "$vcd_file under scope $vcd_scope annotates $annotated of $pins pins, [llength $left] left\
    ($sequential_left of sequential cells, $clock_left of the clock network), for example [lrange $left 0 2]"
}

# CLOCK RATES
# A window with the clocks stopped or at another rate is no idle state.
foreach {clock period} $clock_periods {
  set activity [get_property [get_ports $clock] activity]
  set expected [expr {2.0 / ($period * 1e-9)}]
  if {[lindex $activity 2] ne "vcd"} {
    fail "$clock has no activity from $vcd_file"
  }
  set rate [lindex $activity 0]
  set duty [lindex $activity 1]
  puts [format "%s: %.4g transitions per ns, duty %.3f in the file, %.4g expected" \
    $clock [expr {$rate * 1e-9}] $duty [expr {$expected * 1e-9}]]
  if {abs($rate - $expected) > 0.01 * $expected || abs($duty - 0.5) > 0.05} {
    fail [format "%s toggles at %.4g per ns with duty %.3f in %s, expected %.4g at 0.5" \
      $clock [expr {$rate * 1e-9}] $duty $vcd_file [expr {$expected * 1e-9}]]
  }
}

# ACTIVITY AT REST
# Outputs that toggle outside the clock network. In idle any of them is a
# finding, a register above all.
set channel [open [file join $work_dir toggles.tsv] w]
puts $channel "pin\tcell\ttransitions_per_us\tduty"
set toggling_registers {}
set toggling_other 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin direction] ne "output" || [$pin net] eq "NULL"} {
      continue
    }
    set pin_name [get_full_name $pin]
    if {[dict exists $clock_pins $pin_name]} {
      continue
    }
    set activity [get_property $pin activity]
    if {[lindex $activity 0] > 0.0} {
      puts $channel [join [list [string map {\\ {}} $pin_name] $cell [format %.3f [expr {[lindex $activity 0] * 1e-6}]] \
        [format %.3f [lindex $activity 1]]] \t]
      if {[regexp {^(SDF|DFF)} $cell]} {
        lappend toggling_registers [string map {\\ {}} [get_full_name $inst]]
      } else {
        incr toggling_other
      }
    }
  }
}
close $channel
set open_gates {}
set gate_count 0
dict for {name inst} $clock_cells {
  if {[string match ICG* [get_property $inst ref_name]]} {
    incr gate_count
    set gclk [get_pins -of_objects $inst -filter "lib_pin_name == GCLK"]
    if {[lindex [get_property $gclk activity] 0] > 0.0} {
      lappend open_gates [string map {\\ {}} $name]
    }
  }
}
set clocked [dict create]
foreach inst $registers {
  set clock_pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  if {[lindex [get_property $clock_pin activity] 0] > 0.0} {
    set name [string map {\\ {}} [get_full_name $inst]]
    dict incr clocked [expr {[regexp {^(u_\w+)/} $name -> unit] ? $unit : "top"}]
  }
}
set clocked_count 0
dict for {unit count} $clocked {
  incr clocked_count $count
}
puts "registers clocked: $clocked_count of [llength $registers]"
foreach unit [lsort [dict keys $clocked]] {
  puts "  $unit: [dict get $clocked $unit]"
}
puts "registers toggling: [llength $toggling_registers] of [llength $registers]"
if {[llength $toggling_registers] > 0} {
  puts "  for example [lrange [lsort $toggling_registers] 0 9]"
}
puts "other outputs toggling outside the clock network: $toggling_other"
puts "clock gates toggling: [llength $open_gates] of $gate_count"
foreach name [lsort $open_gates] {
  puts "  $name"
}

# UNKNOWN NETS
# The nets that the simulation left x or z in the window, by the cell that
# drives them.
set channel [open $x_nets_file]
set x_nets [split [string trim [read $channel]] \n]
close $channel
set out [open [file join $work_dir x_nets.tsv] w]
puts $out "net\tdriver\tcell"
set by_driver [dict create]
set x_count 0
foreach name $x_nets {
  if {$name eq ""} {
    continue
  }
  incr x_count
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  }
  set driver "not found"
  set cell ""
  set group "net not found in the database"
  if {$net ne ""} {
    set group "input port"
    set driver "port"
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set inst [get_cells -of_objects $pin]
        set driver [string map {\\ {}} [get_full_name $pin]]
        set cell [get_property $inst ref_name]
        if {[[[sta::sta_to_db_inst $inst] getMaster] getType] eq "BLOCK"} {
          set group "SRAM read data"
        } elseif {[regexp {^(SDF|DFF)} $cell]} {
          set group "register outputs"
        } else {
          set group "logic and buffers"
        }
      }
    }
  }
  dict incr by_driver $group
  puts $out [join [list $name $driver $cell] \t]
}
close $out
puts "nets unknown (x or z) in the window: $x_count"
dict for {group count} $by_driver {
  puts "  $group: $count"
}

# POWER BY INSTANCE
# Same table as the sign-off power run writes.
set out [open [file join $work_dir power instances.tsv] w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $out [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $out

# NETLIST
set dbu [$block getDbUnitsPerMicron]
set out [open [file join $work_dir netlist.tsv] w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $out [join [list I [$inst getName] [$master getName] [$master getType] $area [$inst getPlacementStatus]] \t]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out [join [list P [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]] \t]
}
foreach net [$block getNets] {
  set fields [list N [$net getName] [$net getSigType]]
  foreach iterm [$net getITerms] {
    lappend fields "[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]"
  }
  puts $out [join $fields \t]
}
close $out

# REGISTER CLOCK PINS
# As in the workload breakdown, the clock-pin share of each register is its
# internal power with the toggle rate of every other pin set to zero and the
# duty kept. Activities are all read before any is set, because every change
# makes the next read propagate the whole design again.
set register_power {}
set data_pins {}
foreach inst $registers {
  lappend register_power [sta::instance_power $inst [sta::cmd_scene]]
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    lappend data_pins [list $pin [lindex [get_property $pin activity] 1]]
  }
}
foreach entry $data_pins {
  sta::set_power_pin_activity [lindex $entry 0] 0.0 [lindex $entry 1]
}
set out [open [file join $work_dir registers.tsv] w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w"
foreach inst $registers power $register_power {
  set clock_power [sta::instance_power $inst [sta::cmd_scene]]
  puts $out [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power [lindex $clock_power 0]] \t]
}
close $out
puts "DONE idle_power"
