proc fail {message} {
  puts "FAIL breakdown: $message"
  exit 1
}

set signoff_dir $::env(BREAKDOWN_SIGNOFF)
set work_dir $::env(BREAKDOWN_WORK)
file mkdir $work_dir

# SIGN-OFF POWER INPUTS
# The libraries, database, parasitics and activity are taken from the
# sign-off power script itself, so both analyses read exactly the same files.
set power_script [file join $signoff_dir power power.tcl]
if {![file readable $power_script]} {
  fail "missing $power_script"
}
namespace eval ::so {}
set channel [open $power_script]
foreach line [split [read $channel] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
    eval $line
  }
}
close $channel
foreach name {libs odb spef annotate} {
  if {![info exists ::so::$name]} {
    fail "$power_script sets no ::so::$name"
  }
}
set ports_sdc [file join $signoff_dir power ports.sdc]
foreach path [list {*}$::so::libs $::so::odb $::so::spef $::so::annotate $ports_sdc] {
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
source $::so::annotate

# NETLIST
set block [ord::get_db_block]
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

# REGISTERS
# Flops are SDFH* (scan) and DFFHQN* (reset synchronizers); clock gates are
# latches and stay whole in the clock network.
set registers {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[string match SDFH* $cell] || [string match DFFHQN* $cell]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  fail "no registers in $::so::odb"
}

# Activities are all read before any is set, because every change makes the
# next read propagate the whole design again.
set whole {}
set data_pins {}
foreach inst $registers {
  lappend whole [sta::instance_power $inst [sta::cmd_scene]]
  set clock_pins 0
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      incr clock_pins
      continue
    }
    set activity [get_property $pin activity]
    if {[llength $activity] < 2} {
      fail "no activity on [get_full_name $pin]"
    }
    lappend data_pins [list $pin [lindex $activity 1]]
  }
  if {$clock_pins != 1} {
    fail "[get_full_name $inst] has $clock_pins CLK pins"
  }
}

# DATA SIDE AT REST
# Only the toggle rate is zeroed. The duty stays as annotated, so the state
# conditions of the clock pin's power tables read the same probabilities.
foreach entry $data_pins {
  sta::set_power_pin_activity [lindex $entry 0] 0.0 [lindex $entry 1]
}
set zeroed [llength $data_pins]

set out [open [file join $work_dir registers.tsv] w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w"
foreach inst $registers power $whole {
  set clock_power [sta::instance_power $inst [sta::cmd_scene]]
  puts $out [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power [lindex $clock_power 0]] \t]
}
close $out
puts "registers [llength $registers], data-side pins zeroed $zeroed"
puts "DONE breakdown power"
