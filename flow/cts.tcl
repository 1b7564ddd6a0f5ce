source [file dirname [info script]]/lib.tcl
load_stage place

set block [ord::get_db_block]
set_wire_rc -clock -layer $cts_wire_layer

# SRAM CLOCK PINS
# The tree builder would give the four SRAMs a macro tree of their own,
# clocked well ahead of the flops. Their clock pins come off the net now and
# go onto leaf nets of the register tree afterwards.
proc ungated_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set macro_clocks {}
foreach macro [find_instances */u_macro] {
  set iterm [$macro findITerm clk]
  set source [ungated_source [$iterm getNet]]
  if {$source eq ""} {
    fail "the clock of [$macro getName] comes from no port"
  }
  lappend macro_clocks $macro $source
  $iterm disconnect
}

# LARGE GATED GROUPS
# The tree builder copies a clock gate only where it sees fit, and a gate that
# it leaves whole clocks its flops across the register file or a lane through
# one or two buffer levels, early near the gate and late far from it (40 ps
# within a lane's 460 flops on one placement). With a size set for the grade,
# every gate with more flops than that is copied before the tree, one copy
# for each compact group of about that many flops, cut by halving the group
# across its longer side. Each copy takes the gate's clock, enable and test
# enable and sits at its group's centre.
proc split_group {points count} {
  if {$count <= 1 || [llength $points] < 2} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  return [concat [split_group [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_group [lrange $sorted $cut end] [expr {$count - $first}]]]
}

set copies 0
if {$cts_gate_group_size > 0} {
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set points {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set count [expr {int(ceil(double([llength $points]) / $cts_gate_group_size))}]
    if {$count < 2} {
      continue
    }
    set index 0
    foreach group [split_group $points $count] {
      set xs [lmap point $group {lindex $point 1}]
      set ys [lmap point $group {lindex $point 2}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      if {$index == 0} {
        set copy $gate
      } else {
        set name [regsub -all {[\\/\[\]\.]+} [$gate getName] _]
        set copy [odb::dbInst_create $block [$gate getMaster] "group_${index}_$name"]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block "group_${index}_${name}_clock"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach point $group {
          [lindex $point 0] disconnect
          [lindex $point 0] connect $copy_net
        }
        incr copies
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
    }
    puts "gate [$gate getName]: [llength $points] flops in $count groups"
  }
}
if {$copies > 0} {
  detailed_placement
  estimate_parasitics -placement
}

# TREES
# The register clock pins may see at most 60 ps of slew at the typical
# corner. The tree builder's own options for that come from the tool hook.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable -balance_levels \
  -sink_clustering_size $cts_cluster_size {*}$cts_tool_options

# Each SRAM joins the leaf net of the nearest flop on its own clock that no
# clock gate feeds.
foreach {macro source} $macro_clocks {
  set pin [[$macro findITerm clk] getBBox]
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$distance < $best_distance && [ungated_source $net] eq $source} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    fail "no ungated $source leaf net for [$macro getName]"
  }
  [$macro findITerm clk] connect $best
  puts "[$macro getName] clock on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"

  # An SRAM clock pin loads its leaf as much as fifty flops do, so the
  # leaf's buffer is made the strongest of the tree.
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      replace_cell [$iterm getInst] $cts_sram_leaf_buffer
    }
  }
}

# SLOW TREE NETS
# A gate that the tree builder does not copy can drive its leaf buffers over
# the whole register file through one buffer and one net. The far leaf
# buffers then see slow edges and their flops the latest clock (99 ps of slew
# and 64 ps of skew at SS on one such net). The driving buffer of a net whose
# slowest edge at a leaf buffer exceeds the limit gets a twin on the same
# input, placed beside it, and the twins take the two halves of the leaf
# buffers across the longer side of their spread. No level is added and the
# gate's own net stays short, so the branch keeps its insertion delay.
estimate_parasitics -placement
proc centre_um {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $loads] < 4} {
    continue
  }
  set slowest 0
  set points {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      set slowest -1
      break
    }
    set pin [get_pins [get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]]
    set slowest [expr {max($slowest, [get_property $pin slew_max_rise])}]
    lappend points [list $iterm {*}[centre_um $inst]]
  }
  if {$slowest <= $cts_split_slew} {
    continue
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set name [$net getName]
  set twin [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_twin"]
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  set twin_net [odb::dbNet_create $block "${name}_twin"]
  $twin_net setSigType CLOCK
  [$twin findITerm Y] connect $twin_net
  set moved [lrange $sorted $half end]
  foreach point $moved {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  $twin setLocation {*}[$driver getLocation]
  $twin setPlacementStatus PLACED
  puts "split $name: [llength $loads] leaf buffers, slowest edge [format %.0f $slowest] ps, [llength $moved] to [$twin getName]"
  incr split
}
if {$split > 0} {
  detailed_placement
  estimate_parasitics -placement
}

# SCAN CHAINS AFTER THE TREE
source [file dirname [info script]]/scan_reorder.tcl
estimate_parasitics -placement
repair_design

# INSERTION DELAY
# Both clocks come from one PLL and are timed together: the faster tree gets
# buffers at its root until the mean arrivals at the registers agree, with
# clk_cfg at or just after clk_core. The wide buses cross from clk_cfg to
# clk_core (settings, codebook words into the SRAMs) and few cross back, so an
# early clk_cfg would cost a hold buffer on every bit.
proc clock_latencies {clock} {
  set registers [all_registers -clock $clock -edge_triggered]
  set latencies {}
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 \
      -to [get_pins -of_objects $registers -filter "direction == input && is_clock == 0"]] {
    # A set_max_delay that ignores clock latency reports none.
    if {![$path is_path_delay]} {
      lappend latencies [sta::time_sta_ui [$path target_clk_delay]]
    }
  }
  return $latencies
}

proc latency_summary {clock} {
  set latencies [lsort -real [clock_latencies $clock]]
  set total 0.0
  foreach latency $latencies {
    set total [expr {$total + $latency}]
  }
  set count [llength $latencies]
  return [list mean [expr {$total / $count}] min [lindex $latencies 0] max [lindex $latencies end] count $count]
}

estimate_parasitics -placement
set core_clock [lindex $clock_pins 0]
set cfg_clock [lindex $clock_pins 1]
for {set round 0} {$round < 8} {incr round} {
  set core [latency_summary $core_clock]
  set cfg [latency_summary $cfg_clock]
  puts "round $round: $core_clock $core, $cfg_clock $cfg"
  set difference [expr {[dict get $core mean] - [dict get $cfg mean]}]
  if {$difference <= 0 && -$difference < $cts_balance_tolerance} {
    break
  }
  set early [expr {$difference > 0 ? $cfg_clock : $core_clock}]
  set port [$block findBTerm $early]
  set net [$port getNet]
  set box [$port getBBox]
  insert_buffer -net [$net getName] -buffer_cell $cts_balance_buffer -buffer_name ${early}_balance_$round \
    -net_name ${early}_balance_$round -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMax] / 1000.0 + 1.0}]]
  estimate_parasitics -placement
}

# REPAIR AGAINST THE TREE
set_propagated_clock [all_clocks]
read_constraints propagated
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$hold_repair_options
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set channel [open $build_dir/reports/clock_tree.rpt w]
foreach clock $clock_pins {
  set summary [latency_summary $clock]
  set skew [expr {[dict get $summary max] - [dict get $summary min]}]
  puts $channel "${clock}_latency_mean_ps [format %.1f [dict get $summary mean]]"
  puts $channel "${clock}_latency_min_ps [format %.1f [dict get $summary min]]"
  puts $channel "${clock}_latency_max_ps [format %.1f [dict get $summary max]]"
  puts $channel "${clock}_skew_ps [format %.1f $skew]"
}
close $channel

# The plan aims at 250 to 300 ps and 60 ps of skew; the limits are harder.
foreach clock $clock_pins {
  set summary [latency_summary $clock]
  set skew [expr {[dict get $summary max] - [dict get $summary min]}]
  if {[dict get $summary max] > $cts_latency_limit || $skew > $cts_skew_limit} {
    fail "$clock tree: latency up to [format %.0f [dict get $summary max]] ps, skew [format %.0f $skew] ps, limits $cts_latency_limit and $cts_skew_limit ps"
  }
  if {[dict get $summary mean] < [lindex $cts_latency_target 0] || [dict get $summary mean] > [lindex $cts_latency_target 1] || $skew > $cts_skew_target} {
    puts "note: $clock tree outside the plan's aim: mean [format %.0f [dict get $summary mean]] ps, skew [format %.0f $skew] ps"
  }
}
report_clock_skew
report_stage cts
save_stage cts
