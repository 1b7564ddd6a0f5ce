# INPUTS
# One corner a session, as in the clocks check. The stage's own estimate is
# used unless STRUCTURE_SPEF names the layout's extracted parasitics.
source [file dirname [info script]]/../flow/lib.tcl

foreach name {STRUCTURE_STAGE STRUCTURE_CORNER STRUCTURE_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set stage $::env(STRUCTURE_STAGE)
set corners [list $::env(STRUCTURE_CORNER)]
set out_dir $::env(STRUCTURE_OUT)/$::env(STRUCTURE_CORNER)
file mkdir $out_dir
load_stage $stage propagated
set block [ord::get_db_block]
if {[info exists ::env(STRUCTURE_SPEF)] && $::env(STRUCTURE_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(STRUCTURE_SPEF)
  }
  set parasitics spef
} elseif {$stage ni {place cts}} {
  estimate_parasitics -global_routing
  set parasitics global_routing
} else {
  estimate_parasitics -placement
  set parasitics placement
}
read_constraints propagated

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc kind_of {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return gate
  } elseif {[string match SDFH* $master] || [string match DFFHQN* $master]} {
    return register
  } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
    return sram
  } elseif {[string match BUF* $master] || [string match INV* $master]} {
    return buffer
  }
  return other
}

# Late arrival of the rising edge, with the constraints' derates.
proc arrival {inst pin_name} {
  set pin [get_pins -quiet "[$inst getName]/$pin_name"]
  if {$pin eq ""} {
    fail "no pin $pin_name on [$inst getName]"
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no arrival at [$inst getName]/$pin_name"
  }
  return [format %.1f $value]
}

# Clock input of each cell on a clock path, and the cell that drives a net.
proc clock_input {inst} {
  switch [kind_of $inst] {
    gate { return [$inst findITerm CLK] }
    register { return [$inst findITerm CLK] }
    sram { return [$inst findITerm clk] }
    buffer { return [$inst findITerm A] }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Walk up from each clock sink: buffers below the first gate, the gate, and
# the buffers above it to the port.
set sinks {}
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  if {$kind eq "register" || $kind eq "sram"} {
    lappend sinks $inst
  }
}

proc trace_up {inst} {
  set below 0
  set above 0
  set gate ""
  set port ""
  set current $inst
  for {set depth 0} {$depth < 64} {incr depth} {
    set iterm [clock_input $current]
    if {$iterm eq "NULL"} {
      break
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    if {$port ne ""} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    switch [kind_of $driver] {
      gate {
        if {$gate eq ""} {
          set gate $driver
        } else {
          incr above
        }
      }
      buffer {
        if {$gate eq ""} { incr below } else { incr above }
      }
      default { break }
    }
    set current $driver
  }
  return [list $gate $below $above $port]
}

set sink_file [open $out_dir/sinks.tsv w]
puts $sink_file "sink\tkind\tclock\tx_um\ty_um\tarrival_ps\tgate\tenable\tbuffers_below_gate\tlevels_above_gate"
set gate_flops [dict create]
foreach inst $sinks {
  lassign [trace_up $inst] gate below above port
  set latency [arrival $inst [expr {[kind_of $inst] eq "sram" ? "clk" : "CLK"}]]
  set enable ""
  set gate_name ""
  if {$gate ne ""} {
    set gate_name [$gate getName]
    set enable [[[$gate findITerm ENA] getNet] getName]
    dict lappend gate_flops $gate_name $inst
  }
  lassign [centre $inst] x y
  puts $sink_file [join [list [$inst getName] [kind_of $inst] $port $x $y $latency $gate_name $enable $below $above] \t]
}
close $sink_file

set gate_file [open $out_dir/gates.tsv w]
puts $gate_file "gate\tcell\tenable\tx_um\ty_um\tclk_arrival_ps\tsinks"
set gate_count 0
foreach inst [$block getInsts] {
  if {[kind_of $inst] ne "gate"} {
    continue
  }
  incr gate_count
  set latency [arrival $inst CLK]
  set flops [expr {[dict exists $gate_flops [$inst getName]] ? [llength [dict get $gate_flops [$inst getName]]] : 0}]
  lassign [centre $inst] x y
  puts $gate_file [join [list [$inst getName] [[$inst getMaster] getName] [[[$inst findITerm ENA] getNet] getName] $x $y \
    $latency $flops] \t]
}
close $gate_file

# TREE EDGES AND OUTLINE
# Each edge from a buffer or gate of the tree, or a clock port, to a buffer
# or gate that it drives; with the die and the SRAMs, for the picture.
set tree_file [open $out_dir/tree.tsv w]
puts $tree_file "driver\tdriver_kind\tdriver_x_um\tdriver_y_um\tload\tload_kind\tload_x_um\tload_y_um"
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    if {[kind_of $driver] ni {buffer gate}} {
      continue
    }
    set from [list [$driver getName] [kind_of $driver] {*}[centre $driver]]
  } elseif {[llength [$net getBTerms]] > 0} {
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
    set from [list [$bterm getName] port [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  } else {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[kind_of $load] in {buffer gate sram}} {
      puts $tree_file [join [list {*}$from [$load getName] [kind_of $load] {*}[centre $load]] \t]
    }
  }
}
close $tree_file
set outline_file [open $out_dir/outline.tsv w]
set die [$block getDieArea]
puts $outline_file [join [list die [expr {[$die xMin] / 1000.0}] [expr {[$die yMin] / 1000.0}] [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] \t]
foreach inst [$block getInsts] {
  if {[kind_of $inst] eq "sram"} {
    set box [$inst getBBox]
    puts $outline_file [join [list [$inst getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]] \t]
  }
}
close $outline_file

# CLOCK POWER ESTIMATE
# Instance power of the tree's buffers and of the gates, with the clocks at
# their rate and every other input at the timer's default activity: a figure
# to compare trees with, not the sign-off power.
set tree_power 0.0
set gate_power 0.0
set buffer_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || [kind_of $driver] ne "buffer"} {
    continue
  }
  incr buffer_count
  set power [sta::instance_power [sta::find_instance [$driver getName]] [sta::cmd_scene]]
  set tree_power [expr {$tree_power + [lindex $power 3]}]
}
foreach inst [$block getInsts] {
  if {[kind_of $inst] ne "gate"} {
    continue
  }
  set power [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
  set gate_power [expr {$gate_power + [lindex $power 3]}]
}

set summary [open $out_dir/summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel "stage $stage parasitics $parasitics"
  puts $channel "gates_and_copies $gate_count"
  puts $channel "tree_buffers $buffer_count"
  puts $channel "tree_buffer_power_mw [format %.3f [expr {$tree_power * 1e3}]]"
  puts $channel "gate_power_mw [format %.3f [expr {$gate_power * 1e3}]]"
}
close $summary
puts "DONE clock structure"
