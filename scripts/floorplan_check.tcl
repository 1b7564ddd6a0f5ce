# INPUTS
foreach name {CHECK_SETTINGS CHECK_FLOORPLAN_DEF CHECK_DEF} {
  if {![info exists ::env($name)] || ($name ne "CHECK_SETTINGS" && ![file exists $::env($name)])} {
    puts "FAIL setup: $name is not set or names no file"
    exit 1
  }
}
source $::env(CHECK_SETTINGS)

set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Hierarchy in instance names may be written with '/' or '.'.
proc find_instance {pattern} {
  set expression "^[string map {. \\. * .* / [./]} $pattern]\$"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $expression [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  return ""
}

# UTILIZATION AND OUTLINE AT THE FLOORPLAN
read_def $::env(CHECK_FLOORPLAN_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set width [microns [$core dx]]
set height [microns [$core dy]]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(CORE|CORE_TIEHIGH|CORE_TIELOW|BLOCK)$} [$master getType]]} {
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
# The outline was sized at the target utilization for the netlist of the
# RTL freeze and stays as frozen. A later netlist may fill it less, never
# more.
set utilization [expr {$area / $width / $height}]
result utilization [expr {$utilization <= $target_utilization + 0.005}] \
  "[format %.2f [expr {100 * $utilization}]]% of the frozen core at the floorplan, sized at [format %.1f [expr {100 * $target_utilization}]]%"
set aspect [expr {$width / $height}]
result aspect [expr {abs($aspect - $target_aspect) <= 0.01 * $target_aspect}] \
  "core [format {%.3f x %.3f} $width $height] um, [format %.3f $aspect] to 1, target $target_aspect"
result outline [expr {abs($width - $core_width) < 0.001 && abs($height - $core_height) < 0.001}] \
  "core as the settings give it, $core_width x $core_height um"
odb::dbChip_destroy [[ord::get_db] getChip]

# PLACED DESIGN
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Back from a clock pin's net through buffers, inverters and clock gates
# to the port
proc trace_clock {net} {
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
    if {$driver eq ""} {
      return ""
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$driver findITerm A]
    }
    if {$clock_input eq "NULL"} {
      return ""
    }
    set net [$clock_input getNet]
  }
  return ""
}

# MACROS
set macros {}
foreach {pattern place} $macro_place {
  set inst [find_instance $pattern]
  if {$inst eq ""} {
    result macro_$pattern 0 "not found"
    continue
  }
  lappend macros $inst $place
}
set band_height [microns [[[lindex $macros 0] getMaster] getHeight]]
result core_height [expr {[microns [$core dy]] >= $band_height + 2 * $macro_halo}] \
  "[format %.3f [microns [$core dy]]] um for a band of $band_height um and two halos of $macro_halo um"

foreach {inst place} $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  result orientation_$name [expr {$orient eq [dict get $place orient]}] "$orient, set [dict get $place orient]"

  # The signal pins must face the side that the orientation was chosen for.
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set east 0
  set west 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] > $middle} {
      incr east
    } else {
      incr west
    }
  }
  set facing [expr {$east > $west ? "east" : "west"}]
  set wanted [expr {[dict get $place orient] in {MY R180} ? "east" : "west"}]
  result pins_$name [expr {$facing eq $wanted && ($east == 0 || $west == 0)}] "$east pins east, $west west, wanted $wanted"

  set clock [trace_clock [[$inst findITerm clk] getNet]]
  result clock_$name [expr {$clock eq [lindex $clock_pins 0]}] "clocked from '$clock'"

  set halo [expr {round($macro_halo * $dbu)}]
  set inside [expr {[$box xMin] - $halo >= [$core xMin] && [$box yMin] - $halo >= [$core yMin] && [$box xMax] + $halo <= [$core xMax] && [$box yMax] + $halo <= [$core yMax]}]
  result halo_in_core_$name $inside "halo of $macro_halo um inside the core"
}

# Columns keep two halos apart; the report tables of one column may abut.
set keepout_problems {}
foreach {a pa} $macros {
  foreach {b pb} $macros {
    if {$a eq $b || [dict get $pa column] == [dict get $pb column]} {
      continue
    }
    set p [$a getBBox]
    set q [$b getBBox]
    set gap [expr {max([$q xMin] - [$p xMax], [$p xMin] - [$q xMax])}]
    set limit [expr {[dict get $pa column] + [dict get $pb column] == 1 ? $macro_channel : 2 * $macro_halo}]
    if {[microns $gap] < $limit - 0.06} {
      lappend keepout_problems "[$a getName] and [$b getName] [format %.3f [microns $gap]] um apart, below $limit"
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set c [$inst getBBox]
  foreach {macro place} $macros {
    set m [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    if {[$c xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$c xMax] && [$c yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$c yMax]} {
      if {$intruders < 5} {
        lappend keepout_problems "[$inst getName] in the halo of [$macro getName]"
      }
      incr intruders
    }
  }
}
result keepouts [expr {[llength $keepout_problems] == 0}] \
  [expr {[llength $keepout_problems] ? [join $keepout_problems "; "] : "channel $macro_channel um, halos $macro_halo um, no cell inside"}]

# PIN SIDES
set band_top 0
foreach {macro place} $macros {
  set band_top [expr {max($band_top, [microns [[$macro getBBox] yMax]])}]
}
proc side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}
set pin_problems {}
set placed_pins 0
foreach {edge patterns} $pin_groups {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set wanted ""
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
    if {$wanted eq ""} {
      continue
    }
    incr placed_pins
    set found [side $bterm]
    if {$found ne $wanted} {
      lappend pin_problems "$name on the $found edge, not $wanted"
    } elseif {$wanted eq "west" && [microns [[$bterm getBBox] yMin]] < $band_top} {
      lappend pin_problems "$name beside the macro band"
    }
  }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach clock $clock_pins {
  set bterm [$block findBTerm $clock]
  set box [$bterm getBBox]
  set offset [microns [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle)}]]
  if {[side $bterm] ne "south" || $offset > 2 * $clock_pin_pitch} {
    lappend pin_problems "$clock [format %.1f $offset] um from the middle of the [side $bterm] edge"
  }
  incr placed_pins
}
result pin_sides [expr {[llength $pin_problems] == 0 && $placed_pins == [llength [$block getBTerms]] - [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getSigType}] {[PG]*}]]}] \
  [expr {[llength $pin_problems] ? [join [lrange $pin_problems 0 9] "; "] : "$placed_pins signal pins on their edges"}]

# SCAN CHAINS
proc clock_of {inst} {
  return [trace_clock [[$inst findITerm CLK] getNet]]
}

# The next flop of a chain is the one whose SI the net reaches, straight or
# through the buffers and inverter pairs that repair added.
proc next_in_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8} {incr depth} {
    set further {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|HB|INV)} $master]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend further [$output getNet]
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
    }
    set frontier $further
  }
  return {}
}

proc matches_sync {name} {
  global scan_excluded
  foreach pattern $scan_excluded {
    if {[regexp "^[string map {. \\. * .* / [./]} $pattern]\$" [string map {\\ {}} $name]]} {
      return 1
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chain_problems {}
set lengths {}
set on_chains 0
for {set i 0} {$i < $scan_chain_count} {incr i} {
  set wanted [expr {$i == $scan_cfg_chain ? [lindex $clock_pins 1] : [lindex $clock_pins 0]}]
  set port [$block findBTerm "scan_in\[$i\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_problems "scan_in\[$i\] drives nothing"
    continue
  }
  set step [next_in_chain [$port getNet]]
  set length 0
  set mixed 0
  set last ""
  while {[lindex $step 0] eq "flop" && $length <= $scan_flops} {
    set flop [lindex $step 1]
    if {[clock_of $flop] ne $wanted} {
      incr mixed
    }
    incr length
    set last $flop
    set step [next_in_chain [[$flop findITerm QN] getNet]]
  }
  if {$step ne [list port "scan_out\[$i\]"]} {
    lappend chain_problems "chain $i ends at '$step', not scan_out\[$i\]"
  }
  if {$mixed} {
    lappend chain_problems "chain $i has $mixed flops not on $wanted"
  }
  if {$last ne "" && [matches_sync [$last getName]]} {
    lappend chain_problems "chain $i ends on a reset synchronizer"
  }
  lappend lengths $length
  incr on_chains $length
}
set core_lengths [lreplace $lengths $scan_cfg_chain $scan_cfg_chain]
if {[llength $core_lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  if {$spread > 1} {
    lappend chain_problems "clk_core chains differ by $spread flops"
  }
}
if {$on_chains != $scan_flops} {
  lappend chain_problems "$on_chains flops on chains, $scan_flops scan flops placed"
}
result scan_chains [expr {[llength $chain_problems] == 0 && [llength $lengths] == $scan_chain_count}] \
  "[llength $lengths] chains, lengths $lengths[expr {[llength $chain_problems] ? "; [join $chain_problems {; }]" : ""}]"

# ROUTING LAYERS
# Nothing of the block, signal or supply, may use M8 or M9.
set channel [open $::env(CHECK_DEF)]
set text [read $channel]
close $channel
set wiring ""
foreach section {PINS SPECIALNETS NETS} {
  if {[regexp "(?n)^$section \\d+ ;.*?^END $section" $text found]} {
    append wiring $found
  }
}
set above {}
foreach name {M8 M9 Pad VIA78 VIA89 VIA9Pad} {
  if {[regexp -line "^.*\\m$name\\M.*$" $wiring line]} {
    lappend above "$name in '[string range [string trim $line] 0 80]'"
  }
}
result routing_layers [expr {[llength $above] == 0 && $top_routing_layer eq "M7"}] \
  [expr {[llength $above] ? [join $above "; "] : "nothing above $top_routing_layer"}]

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
