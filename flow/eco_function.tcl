source [file dirname [info script]]/lib.tcl
source [file dirname [info script]]/scan_lib.tcl
load_stage start propagated

# Fill takes the room that the padding kept free around the file's cells.
pad_register_file 0

# The gate-level change, generated from the patched RTL's netlist
source $::env(ECO_CHANGE)
set eco_name $::env(ECO_NAME)

set block [ord::get_db_block]
set db [ord::get_db]
extract_and_annotate $build_dir/start.spef
puts "before the ECO: [worst_slacks]"

# NAMES
# The database escapes the hierarchy's slashes and brackets.
proc db_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

set instance_of {}
foreach inst [$block getInsts] {
  dict set instance_of [plain_name [$inst getName]] $inst
}

proc instance {name} {
  global instance_of
  if {![dict exists $instance_of $name]} {
    fail "ECO: no instance $name"
  }
  return [dict get $instance_of $name]
}

proc new_instance {name master_name} {
  global block db instance_of
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  if {$inst eq "NULL"} {
    fail "ECO: cannot create $name"
  }
  dict set instance_of $name $inst
  return $inst
}

set start_instances [dict keys $instance_of]
set start_unloaded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
      set used 1
    }
  }
  if {!$used} {
    dict set start_unloaded [$inst getName] 1
  }
}
set start_masters {}
foreach name $start_instances {
  dict set start_masters $name [[[instance $name] getMaster] getName]
}

# Standing cells must not move: each step that places is followed by a count.
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}
proc count_moved {step} {
  global block start_places
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "ECO: $moved standing cells moved after $step"
  return $moved
}

# The D nets that hand-written edits keep, read before anything moves
set old_d {}
foreach hookup $eco_hookups {
  lassign $hookup name pin reference
  if {[dict exists $instance_of $name]} {
    dict set old_d $name [[[instance $name] findITerm D] getNet]
  }
}

remove_fillers
global_route -start_incremental
set instance_of {}
foreach inst [$block getInsts] {
  dict set instance_of [plain_name [$inst getName]] $inst
}
set start_instances [dict keys $instance_of]

# NEW CELLS
# New registers are the scan twins of the synthesized flops.
set new_cells {}
foreach entry $eco_new_registers {
  lassign $entry name master
  if {![regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> kind suffix]} {
    fail "ECO: register $name is a $master, which has no scan twin"
  }
  lappend new_cells [new_instance $name [dict get $scan_swap $kind]$suffix]
}
foreach entry $eco_new_gates {
  lassign $entry name master
  lappend new_cells [new_instance $name $master]
}
foreach entry $eco_logic {
  lassign $entry name master
  lappend new_cells [new_instance $name $master]
}

# NETS
# An input port reaches the logic through its port buffer, so new loads go
# on the buffer's output.
proc buffered_port_net {name} {
  set net [port_net $name]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

# A reference names a net of the new logic, an output pin, a port, or the
# D net of a register before the ECO, or a standing gate's output.
proc resolve {reference} {
  global block old_d
  lassign $reference kind first second
  switch -- $kind {
    new {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $first]
      }
      return $net
    }
    pin {
      set iterm [[instance $first] findITerm $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9_]} $first _]_$second"]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [buffered_port_net $first]
    }
    cell {
      set net [[[instance $first] findITerm $second] getNet]
      if {$net eq "NULL"} {
        fail "ECO: the standing gate $first has no net on $second"
      }
      return $net
    }
    old_d {
      return [dict get $old_d $first]
    }
  }
  fail "ECO: cannot resolve $reference"
}

foreach entry $eco_logic {
  lassign $entry name master pins
  set inst [instance $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [resolve $reference]
  }
}
foreach hookup $eco_hookups {
  lassign $hookup name pin reference
  set iterm [[instance $name] findITerm $pin]
  set net [resolve $reference]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# PLACEMENT
# Each new cell starts at the mean of the placed pins on its nets, and cells
# that only meet new cells settle between them. Clock, scan enable and nets
# of many pins do not pull. Standing cells are locked, so the legalizer puts
# the new cells into free sites next to those places.
set new_names [lmap inst $new_cells {plain_name [$inst getName]}]
set is_new {}
foreach name $new_names {
  dict set is_new $name 1
}

proc pulling_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] > 24} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

set core [$block getCoreArea]
set place {}
foreach inst $new_cells {
  dict set place [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach net [pulling_nets $inst] {
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $is_new [plain_name [$other_inst getName]]]} {
          lassign [dict get $place [$other_inst getName]] x y
        } else {
          lassign [centre $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set place [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
count_moved "placing the new cells"

# CLOCKS AND SCAN ENABLE
# A new register is clocked beside the nearest register that its RTL gate
# also clocks, so a gate copied for the tree gives its copy's branch and the
# register's clock arrives with its sibling's. The new gate takes the clock
# net of the nearest gate on its clock.
proc distance {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc nearest {inst names} {
  set best ""
  set best_distance 0
  foreach name $names {
    set other [instance $name]
    set d [distance $inst $other]
    if {$best eq "" || $d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  return $best
}

set gate_clocks {}
foreach entry $eco_new_gates {
  lassign $entry name master
  set net [odb::dbNet_create $block "[regsub -all {[^A-Za-z0-9_]} $name _]_gclk"]
  $net setSigType CLOCK
  [[instance $name] findITerm GCLK] connect $net
  dict set gate_clocks $name $net
}

set flop_names {}
set gate_names {}
foreach name $start_instances {
  set master [[instance $name] getMaster]
  if {[string match SDFH* [$master getName]]} {
    lappend flop_names $name
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_names $name
  }
}

# The scan enable comes from the same clock sibling, whose hold on it is met
# with the same clock arrival. Registers behind a new gate share its enable.
# The sibling's clock net keeps its load and slew: the new registers get a
# copy of the cell that drives it, a clock gate or a tree buffer, with the
# same inputs, so they sit at the same level of the tree as their sibling.
# The new gate drives all its registers itself, so it takes the strongest
# gate of its sibling's threshold voltage.
set driver_copies {}
proc clock_driver_copy {net} {
  global driver_copies block eco_name new_cells is_new
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return $net
  }
  set key [$driver getName]
  if {[dict exists $driver_copies $key]} {
    return [dict get $driver_copies $key]
  }
  set index [dict size $driver_copies]
  set copy [new_instance "eco_${eco_name}_clock_$index" [[$driver getMaster] getName]]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block "eco_${eco_name}_clock_net_$index"]
  $copy_net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $copy_net
    }
  }
  lappend new_cells $copy
  dict set is_new [plain_name [$copy getName]] 1
  dict set driver_copies $key $copy_net
  puts "ECO: copy of [plain_name $key] for new registers"
  return $copy_net
}

set gate_enables {}
set enable_loads {}
set copy_loads {}
foreach entry [lsort -index 1 -decreasing $eco_clocks] {
  lassign $entry name kind source
  set inst [instance $name]
  if {$kind eq "gate"} {
    set net [dict get $gate_clocks $source]
    set enable [dict get $gate_enables $source]
  } else {
    set sibling [nearest $inst $source]
    set net [[$sibling findITerm CLK] getNet]
    set enable [[$sibling findITerm SE] getNet]
    dict set gate_enables $name $enable
    if {[string match ICG* [[$inst getMaster] getName]]} {
      regexp {_ASAP7_75t_[A-Z]+$} [[$sibling getMaster] getName] suffix
      $inst swapMaster [$db findMaster ICGx4$suffix]
    } else {
      set net [clock_driver_copy $net]
      dict lappend copy_loads [$net getName] $inst
    }
    puts "ECO: $name clocked as [plain_name [$sibling getName]]"
  }
  [$inst findITerm CLK] connect $net
  dict lappend enable_loads [$enable getName] [$inst findITerm SE]
}

# Each group of new cells on one scan enable net gets a buffer of its own, so
# that hold repair for them never delays the standing loads of that net.
set enable_buffers {}
dict for {name loads} $enable_loads {
  set buffer [new_instance "eco_${eco_name}_se_[dict size $enable_buffers]" BUFx2_ASAP7_75t_R]
  set branch [odb::dbNet_create $block "eco_${eco_name}_se_net_[dict size $enable_buffers]"]
  [$buffer findITerm A] connect [$block findNet $name]
  [$buffer findITerm Y] connect $branch
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    $iterm connect $branch
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  dict set is_new [plain_name [$buffer getName]] 1
  dict set enable_buffers $name $buffer
}
dict for {name loads} $copy_loads {
  set copy [[lindex [lmap iterm [[$block findNet $name] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [centre $load] x y
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $copy setPlacementStatus PLACED
  dict set enable_buffers $name $copy
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $enable_buffers [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach buffer [dict values $enable_buffers] {
  $buffer setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
count_moved "placing the enable buffers and clock copies"

# SCAN CHAINS
# Each chain is walked from its scan input through buffers to the next scan
# input pin. A new flop goes into the chain of its clock, just ahead of the
# nearest chain flop that is not a chain head, so the chain stays in one
# clock and the head stays at its port.
proc next_scan_pins {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc walk_chains {} {
  global scan_chain_count
  for {set i 0} {$i < $scan_chain_count} {incr i} {
    set flops {}
    set net [port_net "scan_in\[$i\]"]
    while 1 {
      set next [next_scan_pins $net]
      if {[llength $next] != 1} {
        fail "ECO: chain $i forks or stops after [llength $flops] flops"
      }
      set pin [lindex $next 0]
      if {[string match *BTerm* $pin]} {
        break
      }
      set flop [$pin getInst]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
      if {[llength $flops] > 100000} {
        fail "ECO: chain $i loops"
      }
    }
    set chains($i) $flops
  }
  return [array get chains]
}

array set chains [walk_chains]
set before_lengths [lmap i [lsort -integer [array names chains]] {llength $chains($i)}]
set chain_of {}
set head {}
foreach i [array names chains] {
  set clock [expr {$i == $scan_cfg_chain ? "clk_cfg" : "clk_core"}]
  foreach flop $chains($i) {
    dict set chain_of [plain_name [$flop getName]] $clock
  }
  dict set head [plain_name [[lindex $chains($i) 0] getName]] 1
}

foreach inst $new_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  set candidates {}
  dict for {name chain_clock} $chain_of {
    if {$chain_clock eq $clock && ![dict exists $head $name]} {
      lappend candidates $name
    }
  }
  set next [nearest $inst $candidates]
  set si [$next findITerm SI]
  set net [$si getNet]
  $si disconnect
  [$inst findITerm SI] connect $net
  $si connect [resolve [list pin [plain_name [$inst getName]] QN]]
  dict set chain_of [plain_name [$inst getName]] $clock
}

array unset chains
array set chains [walk_chains]
set after_lengths [lmap i [lsort -integer [array names chains]] {llength $chains($i)}]
file mkdir $build_dir/reports
write_chain_report $build_dir/reports/scan_chains.rpt chains
puts "ECO: chain lengths before $before_lengths"
puts "ECO: chain lengths after  $after_lengths"

# DEAD LOGIC
# Cells whose outputs no longer reach anything are removed, over and over
# until none is left, together with their nets.
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isSequential] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

set removed {}
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {![is_logic $inst] || [dict exists $start_unloaded [$inst getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    lappend removed [plain_name [$inst getName]]
    dict unset instance_of [plain_name [$inst getName]]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
set channel [open $build_dir/reports/eco_removed.rpt w]
foreach name [lsort $removed] {
  puts $channel $name
}
close $channel
puts "ECO: [llength $new_cells] cells added, [llength $removed] cells of the old logic removed"

global_connect
write_db $build_dir/eco_logic.odb

# REPAIR AND ROUTE
# Standing cells keep their size and place, so repair sizes the new cells and
# inserts buffers. Only new and changed cells are legalized, and every net
# on one of them is routed again. The first round works on estimates of the
# new nets; a second one follows on the extracted layout if it misses setup
# or the hold margin.
set rerouted {}
set violations 0
proc eco_round {round} {
  global block start_masters max_utilization eco_setup_margin eco_hold_margin hold_repair_options
  global rerouted build_dir top_routing_layer filler_cells violations is_new
  set state {}
  set standing {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set state $name [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $start_masters [plain_name $name]]} {
      $inst setDoNotTouch 1
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
      }
    }
  }
  count_moved "the start of round $round"
  if {$round == 1} {
    repair_design -max_utilization $max_utilization
    count_moved "the design repair"
  }
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
  count_moved "setup repair in round $round"
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization {*}$hold_repair_options
  count_moved "hold repair in round $round"
  foreach inst $standing {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }

  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $state $name] || [dict get $state $name] ne $now || ($round == 1 && [dict exists $is_new [plain_name $name]])} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  count_moved "placement in round $round"

  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
        dict set rerouted [$net getName] 1
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set report $build_dir/reports/eco_function_drc_$round.rpt
  detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1
  filler_placement $filler_cells
  global_connect
  count_moved "routing in round $round"
  check_placement -verbose
  set violations [router_violations $report]
  puts "ECO round $round: [llength $changed] cells placed, [dict size $nets] nets routed, $violations router violations"
  extract_and_annotate $build_dir/eco.spef
  puts "after ECO round $round: [worst_slacks]"
}

eco_round 1
set slacks [worst_slacks]
if {[dict get $slacks setup] < $eco_setup_margin || [dict get $slacks hold] < $eco_hold_margin} {
  remove_fillers
  global_route -start_incremental
  eco_round 2
}

# FIGURES
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $start_masters $name]} {
    incr added
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set channel [open $build_dir/reports/eco_function.rpt w]
puts $channel "cells_added $added"
puts $channel "cells_removed [llength $removed]"
puts $channel "cells_resized $resized"
puts $channel "nets_rerouted [dict size $rerouted]"
puts $channel "router_violations $violations"
puts $channel "chain_lengths_before $before_lengths"
puts $channel "chain_lengths_after $after_lengths"
close $channel

puts "after the ECO: [worst_slacks]"
report_stage eco
save_stage eco
