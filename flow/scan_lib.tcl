# SCAN CHAIN HELPERS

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

# Scan flops by the clock port that reaches them
proc scan_flops_by_clock {} {
  set flops(clk_core) {}
  set flops(clk_cfg) {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![info exists flops($source)]} {
      fail "scan flop [$inst getName] is clocked from '$source', not clk_core or clk_cfg"
    }
    lappend flops($source) $inst
  }
  return [array get flops]
}

# One chain from its head net through the flops in order to its scan output
proc stitch_chain {index head_net chain scan_enable} {
  set previous $head_net
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [output_net $inst QN]
  }
  # The last flop drives the scan output through a buffer beside it, so that
  # no flop's output net runs to the edge. A register-file flop at the end
  # of a chain would otherwise carry that wire on its one-cycle read path.
  global hold_buffer
  set last [lindex $chain end]
  set block [ord::get_db_block]
  set old [$block findInst "scan_out_tap_$index"]
  if {$old ne "NULL"} {
    # Timing repair may have hung functional loads behind the old tap, which
    # carries the old last flop's output. They go back to the tap's input
    # net before the tap goes, and the port buffer is reconnected below.
    set old_input [[$old findITerm A] getNet]
    set old_net [[$old findITerm Y] getNet]
    if {$old_net ne "NULL"} {
      foreach iterm [$old_net getITerms] {
        if {[$iterm getInst] ne $old && [$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $old_input
        }
      }
    }
    foreach iterm [$old getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $old
    if {$old_net ne "NULL"} {
      odb::dbNet_destroy $old_net
    }
  }
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $hold_buffer] "scan_out_tap_$index"]
  set tap_net [odb::dbNet_create $block "scan_out_feed_$index"]
  [$tap findITerm A] connect $previous
  [$tap findITerm Y] connect $tap_net
  $tap setLocation {*}[$last getLocation]
  $tap setPlacementStatus PLACED
  drive_scan_output "scan_out\[$index\]" $tap_net [$last getLocation]
}

# The scan-shift check reads the chain lengths from this report.
proc write_chain_report {file chains_name} {
  global scan_chain_count scan_cfg_chain
  upvar $chains_name chains
  set report [open $file w]
  puts $report [format "%-6s %-9s %7s  %s" chain clock length "first / last flop"]
  for {set i 0} {$i < $scan_chain_count} {incr i} {
    set chain $chains($i)
    set clock [expr {$i == $scan_cfg_chain ? "clk_cfg" : "clk_core"}]
    puts $report [format "%-6d %-9s %7d  %s / %s" $i $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
  close $report
}

# Ports sorted along the south edge, the clk_cfg chain's left out
proc core_scan_ports {} {
  global scan_chain_count scan_cfg_chain
  set ports {}
  for {set i 0} {$i < $scan_chain_count} {incr i} {
    if {$i == $scan_cfg_chain} {
      continue
    }
    set box [[[ord::get_db_block] findBTerm "scan_in\[$i\]"] getBBox]
    lappend ports [list $i [$box xMin]]
  }
  return [lmap entry [lsort -integer -index 1 $ports] {lindex $entry 0}]
}

proc remove_unloaded_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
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
    if {$used} {
      continue
    }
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
