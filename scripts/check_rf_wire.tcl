# INPUTS
foreach name {CHECK_ODB RF_WIRE_LIMIT_UM} {
  if {![info exists ::env($name)]} {
    puts "FAIL rf_wire: $name is not set"
    exit 1
  }
}
if {![file readable $::env(CHECK_ODB)]} {
  puts "FAIL rf_wire: no database $::env(CHECK_ODB)"
  exit 1
}
set limit $::env(RF_WIRE_LIMIT_UM)
set shown [expr {[info exists ::env(RF_WIRE_SHOWN)] ? $::env(RF_WIRE_SHOWN) : 10}]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CELL CLASSES
# A macro, or a cell with a clock input (flops, latches, clock gates), ends
# a path. Every other cell is combinational.
set sequential_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $sequential_masters $name]} {
    continue
  }
  set clocked [expr {[$master getType] eq "BLOCK"}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  dict set sequential_masters $name $clocked
}
proc is_sequential {inst} {
  return [dict get $::sequential_masters [[$inst getMaster] getName]]
}
proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {($direction eq "output") == [$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# FLOPS AT BOTH ENDS
# Names are compared without the database's escapes.
set operands {}
set storage {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_lane[01]/operand_[ac]_q\[\d+\]} $name]} {
    lappend operands $inst
  } elseif {[regexp {^u_beam_rf/.*storage_q\[\d+\]} $name]} {
    lappend storage $inst
  }
}
if {[llength $operands] != 128} {
  puts "FAIL rf_wire: [llength $operands] lane operand flops found, not the four 32-bit operand registers"
  exit 1
}
if {![llength $storage]} {
  puts "FAIL rf_wire: no register file storage flop found"
  exit 1
}

# FAN-IN CONE OF THE OPERAND FLOPS
# Back from each D pin through combinational cells, to flops, macros and ports.
set cone [dict create]
set queue {}
foreach inst $operands {
  set iterm [$inst findITerm D]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "FAIL rf_wire: [$inst getName] has no connected D pin"
    exit 1
  }
  lappend queue [$iterm getNet]
}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set name [$net getName]
  if {[dict exists $cone $name]} {
    continue
  }
  dict set cone $name $net
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[is_sequential $driver]} {
      continue
    }
    foreach input [signal_iterms $driver input] {
      lappend queue [$input getNet]
    }
  }
}

# NETS ON STORAGE TO OPERAND PATHS
# Forward from the storage flops through the cone only, so that address and
# select nets, which no storage flop drives, stay out.
set on_path [dict create]
set queue {}
foreach inst $storage {
  foreach iterm [signal_iterms $inst output] {
    lappend queue [$iterm getNet]
  }
}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set name [$net getName]
  if {![dict exists $cone $name] || [dict exists $on_path $name]} {
    continue
  }
  dict set on_path $name $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[is_sequential $sink]} {
      continue
    }
    foreach output [signal_iterms $sink output] {
      lappend queue [$output getNet]
    }
  }
}

# Every operand flop must be reached, or the trace lost the file.
set unreached 0
foreach inst $operands {
  if {![dict exists $on_path [[[$inst findITerm D] getNet] getName]]} {
    puts "FAIL rf_wire: no storage flop reaches [$inst getName]"
    incr unreached
  }
}
if {$unreached} {
  exit 1
}

# ROUTED LENGTHS
set lengths {}
foreach {name net} $on_path {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "FAIL rf_wire: net $name on a storage to operand path has no routed wire"
    exit 1
  }
  set driver "-"
  set sinks {}
  foreach iterm [$net getITerms] {
    set pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } else {
      lappend sinks $pin
    }
  }
  lappend lengths [list $name [expr {double([$wire getLength]) / $dbu}] $driver $sinks]
}
set lengths [lsort -real -decreasing -index 1 $lengths]

puts "[llength $storage] storage flops, [llength $operands] operand flops, [dict size $cone] nets in the operand cones, [llength $lengths] on storage to operand paths"

# Address and select nets are not judged, only shown.
set other ""
set other_length 0.0
foreach {name net} $cone {
  set wire [$net getWire]
  if {![dict exists $on_path $name] && $wire ne "NULL" && [$wire getLength] > $other_length * $dbu} {
    set other $name
    set other_length [expr {double([$wire getLength]) / $dbu}]
  }
}
puts [format "longest other net in the operand cones (address, select, reset): %.2f um, %s" $other_length [string map {\\ {}} $other]]

puts "length_um  net  driver -> sinks"
foreach entry [lrange $lengths 0 [expr {$shown - 1}]] {
  lassign $entry name length driver sinks
  set more [expr {[llength $sinks] > 2 ? " and [expr {[llength $sinks] - 2}] more" : ""}]
  puts [format "%9.2f  %s  %s -> %s%s" $length [string map {\\ {}} $name] $driver [join [lrange $sinks 0 1] ", "] $more]
}
lassign [lindex $lengths 0] name longest
if {$longest < $limit} {
  puts [format "PASS rf_wire: longest storage to operand net %.2f um, limit under %s um" $longest $limit]
} else {
  puts [format "FAIL rf_wire: longest storage to operand net %.2f um, limit under %s um" $longest $limit]
  exit 1
}
