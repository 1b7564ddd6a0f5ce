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

# GATE STRUCTURE
# Which gates are copied, into groups of how many flops and where, before the
# tree is built.
source [file dirname [info script]]/clock_gates.tcl

# TREES
# The register clock pins may see at most 60 ps of slew at the typical
# corner. The tree builder's own options for that come from the tool hook.
if {[llength $cts_gate_dont_use] > 0} {
  set_dont_use $cts_gate_dont_use
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable -balance_levels \
  -sink_clustering_size $cts_cluster_size {*}$cts_tool_options

# CLOCK ARRIVALS
# The late arrival at each register of a clock, at SS, as the data paths see
# it.
proc clock_latencies {clock {flops_only 0}} {
  set registers [all_registers -clock $clock -edge_triggered]
  if {$flops_only} {
    set flops {}
    foreach cell $registers {
      if {![string match fakeram* [get_property $cell ref_name]]} {
        lappend flops $cell
      }
    }
    set registers $flops
  }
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

# SRAM CLOCKS
# Each SRAM takes its clock near the nearest flop on its own clock that no
# clock gate feeds. Every SRAM input must hold its data 50 ps past the clock
# at every corner, and most SRAM paths have hundreds of ps of setup to spare
# (plan, gate structure), so an SRAM may be clocked ahead of that leaf's flops:
# it gets a buffer of its own, beside the leaf's, on the tree net
# cts_sram_clock_levels buffers above the leaf, or fewer levels where its
# edge would come more than cts_sram_clock_lead ps before the earliest flop
# of its clock, so that it widens the skew by that much at most. At no level
# above the leaf, it joins the leaf net, whose buffer is made the strongest
# of the tree, since an SRAM clock pin loads a net as much as fifty flops do.
proc nearest_leaf {macro source} {
  set block [ord::get_db_block]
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
  return $best
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The tree net that many buffers above a net, or "" where the tree has fewer.
proc net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc sram_latency {macro} {
  set pins [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"]
  # A set_max_delay that ignores clock latency reports none.
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 -to $pins] {
    if {![$path is_path_delay]} {
      return [sta::time_sta_ui [$path target_clk_delay]]
    }
  }
  fail "no path on the clock into [$macro getName]"
}

set sram_buffers 0
foreach {macro source} $macro_clocks {
  set leaf [nearest_leaf $macro $source]
  set name [regsub -all {[\\/\[\]\.]+} [$macro getName] _]
  set placed 0
  for {set levels $cts_sram_clock_levels} {$levels > 0 && !$placed} {incr levels -1} {
    set net [net_above $leaf $levels]
    if {$net eq ""} {
      continue
    }
    set buffer [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] $cts_sram_leaf_buffer] "clkbuf_sram_$name"]
    [$buffer findITerm A] connect $net
    set sram_net [odb::dbNet_create $block "clknet_sram_$name"]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    [$macro findITerm clk] connect $sram_net
    $buffer setLocation {*}[[net_driver $leaf] getLocation]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set earliest [tcl::mathfunc::min {*}[clock_latencies $source 1]]
    set latency [sram_latency $macro]
    if {$latency >= $earliest - $cts_sram_clock_lead} {
      puts "[$macro getName] clock from [$buffer getName] on [$net getName], $levels levels above [$leaf getName]: [format %.1f $latency] ps, earliest flop [format %.1f $earliest] ps"
      set placed 1
      incr sram_buffers
    } else {
      puts "[$macro getName] clock $levels levels above [$leaf getName] at [format %.1f $latency] ps, earliest flop [format %.1f $earliest] ps: too early"
      [$macro findITerm clk] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $sram_net
    }
  }
  if {!$placed} {
    [$macro findITerm clk] connect $leaf
    puts "[$macro getName] clock on [$leaf getName]"
    replace_cell [net_driver $leaf] $cts_sram_leaf_buffer
  }
}
if {$sram_buffers > 0} {
  detailed_placement
  estimate_parasitics -placement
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
estimate_parasitics -placement
set core_clock [lindex $clock_pins 0]
set cfg_clock [lindex $clock_pins 1]
for {set round 0} {$round < 8} {incr round} {
  set core [latency_summary $core_clock]
  set cfg [latency_summary $cfg_clock]
  puts "round $round: $core_clock $core, $cfg_clock $cfg"
  set difference [expr {[dict get $core mean] + $cts_balance_offset - [dict get $cfg mean]}]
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
if {$round == 8} {
  fail "clk_cfg not balanced $cts_balance_offset to [expr {$cts_balance_offset + $cts_balance_tolerance}] ps after clk_core in 8 rounds"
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
