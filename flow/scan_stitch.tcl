# SCAN STITCH BY LOCATION
# Chains 0 to 14 take the clk_core flops in vertical strips, west to east;
# the last chain takes every clk_cfg flop. Each chain runs up the west half
# of its strip and back down the east half, so both ends lie near the south
# edge where the scan ports are.

set block [ord::get_db_block]
set db [ord::get_db]

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    # Through clock gates by their clock pin, through buffers and
    # inverters by their one input.
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      set pin [[$input getMTerm] getName]
      if {$pin eq "CLK" || $next eq ""} {
        set next $input
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# U-shaped order over one strip of flops
proc strip_order {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] {lindex $entry 0}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc is_tie {inst} {
  return [string match CORE_TIE* [[$inst getMaster] getType]]
}

# The RTL ties each scan output low through a port buffer; its input moves to
# the chain's last flop. A port tied with no buffer gets one.
proc drive_scan_output {port source_net location} {
  global hold_buffer
  set block [ord::get_db_block]
  set net [port_net $port]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && ![is_tie [$driver getInst]]} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      fail "$port is driven by [$inst getName], not a buffer"
    }
    set input [lindex $inputs 0]
    $input disconnect
    $input connect $source_net
    return $inst
  }
  if {$driver ne ""} {
    $driver disconnect
  }
  set master [[ord::get_db] findMaster $hold_buffer]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_[string map {[ _ ] {}} $port]"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# FLOPS BY CLOCK
set flops(clk_core) {}
set flops(clk_cfg) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![info exists flops($source)]} {
    fail "scan flop [$inst getName] is clocked from '$source', not clk_core or clk_cfg"
  }
  lappend flops($source) $inst
}

# CHAINS
set core_chains [expr {$scan_chain_count - 1}]
set core_flops [lsort -integer -index 1 [lmap inst $flops(clk_core) {list $inst {*}[centre $inst]}]]
set total [llength $core_flops]
set strips {}
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {$i * $total / $core_chains}]
  set last [expr {($i + 1) * $total / $core_chains - 1}]
  lappend strips [strip_order [lmap entry [lrange $core_flops $first $last] {lindex $entry 0}]]
}

# Strips go to the scan ports in the order of the ports along the edge.
set core_ports {}
for {set i 0} {$i < $scan_chain_count} {incr i} {
  if {$i == $scan_cfg_chain} {
    continue
  }
  set bterm [$block findBTerm "scan_in\[$i\]"]
  set box [$bterm getBBox]
  lappend core_ports [list $i [$box xMin]]
}
set chain_order [lmap entry [lsort -integer -index 1 $core_ports] {lindex $entry 0}]
foreach chain $chain_order strip $strips {
  set chains($chain) $strip
}
set chains($scan_cfg_chain) [strip_order $flops(clk_cfg)]

set scan_enable [port_net scan_en]
set report [open $build_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock length "first / last flop"]
for {set i 0} {$i < $scan_chain_count} {incr i} {
  set chain $chains($i)
  if {[llength $chain] == 0} {
    fail "scan chain $i is empty"
  }
  set previous [port_net "scan_in\[$i\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [output_net $inst QN]
  }
  set last [lindex $chain end]
  set location [$last getLocation]
  drive_scan_output "scan_out\[$i\]" $previous $location
  set clock [expr {$i == $scan_cfg_chain ? "clk_cfg" : "clk_core"}]
  puts $report [format "%-6d %-9s %7d  %s / %s" $i $clock [llength $chain] [[lindex $chain 0] getName] [$last getName]]
}
close $report

# Tie cells left with no load go.
foreach inst [$block getInsts] {
  if {![is_tie $inst]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}
puts "scan stitch: [llength $flops(clk_core)] clk_core flops in $core_chains chains, [llength $flops(clk_cfg)] clk_cfg flops in one"
