# GROUPS OF A GATE'S FLOPS
proc gate_group_extent {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $width $height]
}

# A group over the size bound is cut across its longer side into as many
# groups as the bound asks, in proportion. A group within it but over the
# span is halved, and so on, unless it is already small.
proc split_gate_group {points size span least} {
  set count [llength $points]
  lassign [gate_group_extent $points] width height
  set groups [expr {int(ceil(double($count) / $size))}]
  if {$groups <= 1} {
    if {max($width, $height) <= $span || $count <= $least} {
      return [list $points]
    }
    set groups 2
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {$groups / 2}]
  set cut [expr {$count * $first / $groups}]
  return [concat [split_gate_group [lrange $sorted 0 [expr {$cut - 1}]] $size $span $least] \
    [split_gate_group [lrange $sorted $cut end] $size $span $least]]
}

# COPIES
# Each copy takes the gate's clock, enable and test enable and sits at the
# centre of its group's box. The gate itself keeps the group nearest to it,
# since it may belong to a fenced region that its other groups lie outside.
proc copy_clock_gates {size span least} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span_dbu [expr {round($span * $dbu)}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  set split 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set points {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output} {
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $points] < 2} {
      continue
    }
    set groups [split_gate_group $points $size $span_dbu $least]
    if {[llength $groups] < 2} {
      continue
    }
    incr split
    set name [regsub -all {[\\/\[\]\.]+} [$gate getName] _]
    set box [$gate getBBox]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest 0
    set nearest_distance ""
    set index 0
    foreach group $groups {
      set xs [lmap point $group {lindex $point 1}]
      set ys [lmap point $group {lindex $point 2}]
      set distance [expr {abs(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - $gate_x) + \
        abs(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - $gate_y)}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    set groups [concat [lrange $groups $nearest $nearest] [lreplace $groups $nearest $nearest]]
    set index 0
    set sizes {}
    foreach group $groups {
      lassign [gate_group_extent $group] width height
      set xs [lmap point $group {lindex $point 1}]
      set ys [lmap point $group {lindex $point 2}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      if {$index == 0} {
        set copy $gate
      } else {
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
      lappend sizes "[llength $group] ([format %.0f [expr {double($width) / $dbu}]] x [format %.0f [expr {double($height) / $dbu}]] um)"
      incr index
    }
    puts "gate [$gate getName]: [llength $points] flops in [llength $groups] groups: [join $sizes {, }]"
  }
  puts "clock gates: [llength $gates] gates, $split copied, $copies copies made, [expr {[llength $gates] + $copies}] in all"
  return $copies
}

if {$cts_gate_group_size > 0} {
  if {[copy_clock_gates $cts_gate_group_size $cts_gate_group_span $cts_gate_group_least] > 0} {
    detailed_placement
    estimate_parasitics -placement
  }
}
