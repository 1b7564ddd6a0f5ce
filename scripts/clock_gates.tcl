proc fail {message} {
  puts "FAIL clock_gates: $message"
  exit 1
}

# INPUTS
foreach name {CHECK_ODB CHECK_SPEF CHECK_SDC CHECK_CORNER GATES_REPORT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {CHECK_ODB CHECK_SPEF CHECK_SDC} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
set corner $::env(CHECK_CORNER)

# LIBRARIES
switch $corner {
  SS { set ::env(SIGNOFF_ROLE) slow }
  FF { set ::env(SIGNOFF_ROLE) fast }
  default { fail "corner $corner is neither SS nor FF" }
}
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) func
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    set library $library_dir/asap7sc7p5t_[format $pattern $flavour $corner]
    if {![file readable $library]} {
      fail "no Liberty file $library"
    }
    read_liberty $library
  }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram7_256x32.lib

# DESIGN
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Clock pins behind a net, through the tree's buffers and inverters, stopping
# at further gates.
proc register_clock_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[regexp {^(SDFH|DFFHQN)} $master] || [string match fakeram* $master]} {
        lappend pins [$iterm getName /]
      }
    }
  }
  return $pins
}

proc pin_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no clock arrival at $name"
  }
  return $arrival
}

proc pin_slack {name min_max} {
  set slack [get_property [get_pins $name] slack_$min_max]
  if {![string is double -strict $slack]} {
    return ""
  }
  return $slack
}

# GATES
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    fail "$name drives no net"
  }
  set sinks [register_clock_pins $gated]
  if {[llength $sinks] == 0} {
    fail "$name clocks no register"
  }
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [pin_arrival $pin]}]
  }
  set mean [expr {$total / [llength $sinks]}]
  set gate_clock [pin_arrival $name/CLK]
  set slew [get_property [get_pins $name/GCLK] slew_max_rise]
  lappend rows [list $name [llength $sinks] $gate_clock [expr {$mean - $gate_clock}] \
    [pin_slack $name/ENA max] [pin_slack $name/ENA min] [pin_slack $name/SE max] [pin_slack $name/SE min] $slew]
}
if {[llength $rows] == 0} {
  fail "no clock gate in $::env(CHECK_ODB)"
}

set out [open $::env(GATES_REPORT) w]
puts $out [join {gate sinks clock_ps lead_ps ena_setup_ps ena_hold_ps se_setup_ps se_hold_ps gclk_slew_ps} \t]
foreach row [lsort -real -index 4 $rows] {
  puts $out [join $row \t]
}
close $out

# SUMMARY
foreach {label column} {lead 3 "ENA setup" 4 "ENA hold" 5 "SE setup" 6 "SE hold" 7 "GCLK slew" 8} {
  set values {}
  foreach row $rows {
    set value [lindex $row $column]
    if {$value eq ""} {
      fail "[lindex $row 0] has no $label figure"
    }
    lappend values $value
  }
  set values [lsort -real $values]
  puts [format "%-10s %s: min %.1f max %.1f ps over %d gates" $label $corner [lindex $values 0] [lindex $values end] [llength $values]]
}
puts "DONE clock_gates $corner"
