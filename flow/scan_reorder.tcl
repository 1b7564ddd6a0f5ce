# SCAN REORDER BY CLOCK GROUP
# The chains stitched by location before the tree cross from one clock gate
# copy to another at almost every hop, and each such hop needs hold buffers
# for the skew between the copies. Once the tree stands, the flops of each
# chain are taken in groups: the flops under one clock gate copy together,
# leaf by leaf, then by location. A hop then crosses groups only where a
# group ends. The ungated flops form no group of their own beyond their
# leaf, since one balanced tree clocks them all.

source [file dirname [info script]]/scan_lib.tcl
set block [ord::get_db_block]

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The clock gate above a leaf net, or "" where only buffers lead to the port
proc gate_above {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Distance along a U through a strip: up its west half, down its east half,
# so that both ends of the chain lie at the south edge by the scan ports
proc u_distance {position} {
  global strip_middle strip_top
  lassign $position x y
  if {$x < $strip_middle} {
    return $y
  }
  return [expr {2 * $strip_top - $y}]
}

proc by_u {items positions} {
  set keyed {}
  foreach item $items position $positions {
    lappend keyed [list $item [u_distance $position]]
  }
  return [lmap entry [lsort -real -index 1 $keyed] {lindex $entry 0}]
}

# Each next item the nearest to the last, from a start point. Every hop
# from a register-file flop loads its read net, so hops are kept short.
proc nearest_order {items positions start} {
  set left [dict create]
  foreach item $items position $positions {
    dict set left $item $position
  }
  set order {}
  set here $start
  while {[dict size $left] > 0} {
    set best ""
    set best_distance 1e18
    dict for {item position} $left {
      set distance [expr {abs([lindex $position 0] - [lindex $here 0]) + abs([lindex $position 1] - [lindex $here 1])}]
      if {$distance < $best_distance} {
        set best $item
        set best_distance $distance
      }
    }
    lappend order $best
    set here [dict get $left $best]
    dict unset left $best
  }
  return $order
}

# Leaves of a group from south to north, or from north to south where the
# chain stands nearer the group's north end. A register-file group spans the
# file's height, and a sweep leaves no long hop back across it.
proc sweep_order {items positions start} {
  set keyed {}
  foreach item $items position $positions {
    lappend keyed [list $item [lindex $position 1]]
  }
  set keyed [lsort -real -index 1 $keyed]
  set south [lindex $keyed 0 1]
  set north [lindex $keyed end 1]
  if {abs([lindex $start 1] - $north) < abs([lindex $start 1] - $south)} {
    set keyed [lreverse $keyed]
  }
  return [lmap entry $keyed {lindex $entry 0}]
}

# Flops of one strip in chain order: gate groups and ungated leaves along
# the U, the leaves of a group in a sweep, the flops of a leaf each nearest
# to the last
proc grouped_order {flops} {
  global strip_middle
  set xs [lmap inst $flops {lindex [centre $inst] 0}]
  set strip_middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set leaves [dict create]
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$net getName] $inst
  }
  set gates [dict create]
  dict for {leaf insts} $leaves {
    set gate [gate_above [[[lindex $insts 0] findITerm CLK] getNet]]
    set key [expr {$gate eq "" ? "leaf $leaf" : "gate $gate"}]
    dict lappend gates $key $leaf
  }
  set nodes [dict keys $gates]
  set positions {}
  foreach node $nodes {
    set insts {}
    foreach leaf [dict get $gates $node] {
      lappend insts {*}[dict get $leaves $leaf]
    }
    lappend positions [centroid $insts]
  }
  set order {}
  set here [list $strip_middle 0]
  foreach node [by_u $nodes $positions] {
    set node_leaves [dict get $gates $node]
    set leaf_positions [lmap leaf $node_leaves {centroid [dict get $leaves $leaf]}]
    foreach leaf [sweep_order $node_leaves $leaf_positions $here] {
      set insts [dict get $leaves $leaf]
      set flop_order [nearest_order $insts [lmap inst $insts {centre $inst}] $here]
      lappend order {*}$flop_order
      set here [centre [lindex $flop_order end]]
    }
  }
  return $order
}

# The net that feeds a chain's first flop: the output of the port's own
# input buffer, or delay cell, where the port has one
proc chain_head {index} {
  set net [port_net "scan_in\[$index\]"]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Buffers, delay cells and inverters that fed only scan inputs are left
# with no load. Repair may have made a port buffer a delay cell.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      if {[llength [$net getITerms]] > 1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
      incr removed
      set found 1
    }
  }
  return $removed
}

# GROUPED ORDER
# The clk_core flops are cut into strips of equal count, west to east, as
# in the first stitch; each strip is one chain, on the ports in their order
# along the edge.
array set flops [scan_flops_by_clock]
set strip_top [expr {[[$block getDieArea] yMax]}]
set core_chains [expr {$scan_chain_count - 1}]
set core_flops [lsort -integer -index 1 [lmap inst $flops(clk_core) {list $inst {*}[centre $inst]}]]
set total [llength $core_flops]
set i 0
foreach chain [core_scan_ports] {
  set first [expr {$i * $total / $core_chains}]
  set last [expr {($i + 1) * $total / $core_chains - 1}]
  set chains($chain) [grouped_order [lmap entry [lrange $core_flops $first $last] {lindex $entry 0}]]
  incr i
}
set chains($scan_cfg_chain) [grouped_order $flops(clk_cfg)]

# RESTITCH
set heads {}
for {set i 0} {$i < $scan_chain_count} {incr i} {
  lappend heads [chain_head $i]
}
foreach inst [concat $flops(clk_core) $flops(clk_cfg)] {
  [$inst findITerm SI] disconnect
}
set scan_enable [port_net scan_en]
for {set i 0} {$i < $scan_chain_count} {incr i} {
  stitch_chain $i [lindex $heads $i] $chains($i) $scan_enable
}
set removed [remove_unloaded_buffers]
write_chain_report $build_dir/reports/scan_chains.rpt chains

# HOPS BY CLOCK GROUP
proc distance {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / 1000.0}]
}
proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set hops [dict create leaf 0 gate 0 across 0]
set hop_length 0.0
set long_hops 0
set long_list {}
set port_length 0.0
for {set i 0} {$i < $scan_chain_count} {incr i} {
  set port_length [expr {$port_length + [distance [port_centre "scan_in\[$i\]"] [centre [lindex $chains($i) 0]]]}]
  set port_length [expr {$port_length + [distance [port_centre "scan_out\[$i\]"] [centre [lindex $chains($i) end]]]}]
  set previous ""
  foreach inst $chains($i) {
    if {$previous ne ""} {
      set length [distance [centre $previous] [centre $inst]]
      set hop_length [expr {$hop_length + $length}]
      set from [[$previous findITerm CLK] getNet]
      set to [[$inst findITerm CLK] getNet]
      if {$from eq $to} {
        set kind leaf
      } elseif {[gate_above $from] eq [gate_above $to] && [gate_above $to] ne ""} {
        set kind gate
      } else {
        set kind across
      }
      dict incr hops $kind
      if {$length > 20} {
        incr long_hops
        lappend long_list [list $length $kind [$previous getName] [$inst getName]]
      }
    }
    set previous $inst
  }
}
set report [open $build_dir/reports/scan_reorder.rpt w]
puts $report "clk_core_flops $total"
puts $report "clk_cfg_flops [llength $flops(clk_cfg)]"
puts $report "hops_inside_leaf [dict get $hops leaf]"
puts $report "hops_between_leaves_of_one_gate [dict get $hops gate]"
puts $report "hops_between_groups [dict get $hops across]"
puts $report "hop_length_um [format %.0f $hop_length]"
puts $report "hops_over_20um $long_hops"
puts $report "port_wire_length_um [format %.0f $port_length]"
puts $report "buffers_removed $removed"
foreach hop [lrange [lsort -real -decreasing -index 0 $long_list] 0 19] {
  puts $report [format "long_hop %.1f %s %s -> %s" {*}$hop]
}
close $report
puts "scan reorder: [dict get $hops leaf] hops inside a leaf, [dict get $hops gate] between leaves of one gate, [dict get $hops across] between groups; $removed unloaded buffers removed"
