source [file dirname [info script]]/../flow/lib.tcl
source [file dirname [info script]]/views_kit.tcl

set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set role $::env(SIGNOFF_ROLE)
set output $view_dir/gre_${mode}_$corner.sdc

# ROUTED LAYOUT
# The constraints come after the parasitics, since at_mean_arrival picks its
# reference register with the wires present.
read_kit_liberty $corner $build_dir/views_work
foreach lef [lef_files] {
  read_lef $lef
}
read_def $build_dir/final.def
read_spef $view_dir/gre_$corner.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
lassign [worst_slacks] - setup - hold
puts [format "committed constraints %s %s: setup WNS %.2f ps, hold WNS %.2f ps" $mode $corner $setup $hold]

# REFERENCE ARRIVALS
# The timer offsets a port delay by the reference register's late arrival in
# max paths and by its early arrival in min paths, for inputs and outputs.
proc clock_arrival {pin min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL"} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    fail "at_mean_arrival found no reference register on $name"
  }
  set pin [lindex $words $at+1]
  dict set references $name [dict create pin [get_full_name $pin] mean [mean_clock_arrival $name] \
    early [clock_arrival $pin min] late [clock_arrival $pin max]]
}

# CONSTRAINTS AS READ
# A second interpreter runs the mode's SDC with its commands recorded. Files
# outside the SDC's folder (the sign-off's sdc.tcl) are not read, and a port
# delay gets a marker in place of its reference register.
set recorder [interp create]
$recorder eval [list set ::SIGNOFF_ROLE $role]
$recorder eval [list set sdc_folder [file normalize [file dirname $sdc_file]]]
$recorder eval {
  set ::clock_tree_built 1
  set records {}

  proc record {command args} {
    set origin {}
    for {set level 1} {$level < [info frame]} {incr level} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source"} {
        lappend origin [list [file normalize [dict get $frame file]] [dict get $frame line]]
      }
    }
    lappend ::records [list $origin $command $args]
    return
  }

  proc objects {kind patterns} {
    if {[string match -* $patterns]} {
      error "get_$kind $patterns: options are not supported here"
    }
    set found [lmap pattern $patterns { string cat @$kind: $pattern }]
    return [expr {[llength $found] == 1 ? [lindex $found 0] : $found}]
  }

  foreach command {set_cmd_units set_units create_clock create_generated_clock set_clock_uncertainty
                   set_clock_latency set_clock_transition set_propagated_clock set_clock_groups set_case_analysis
                   set_timing_derate set_driving_cell set_drive set_input_transition set_load set_input_delay
                   set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
                   set_max_transition set_max_capacitance set_max_fanout set_disable_timing} {
    interp alias {} $command {} record $command
  }
  foreach kind {ports pins cells nets clocks lib_cells} {
    interp alias {} get_$kind {} objects $kind
  }
  foreach command {all_inputs all_outputs all_clocks} {
    proc $command {} "return @all:$command"
  }
  proc at_mean_arrival {clock} {
    return [list -clock $clock -reference_pin @reference:$clock]
  }

  rename source read_file
  proc source {file} {
    if {[file dirname [file normalize $file]] ne $::sdc_folder} {
      return
    }
    uplevel 1 [list read_file $file]
  }
}
$recorder eval [list source $sdc_file]
set records [$recorder eval {set records}]
interp delete $recorder

# COMMENTS
# A comment block covers the lines below it up to the next block that is not
# indented deeper. It is kept where a recorded command comes from those lines.
proc comment_blocks {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set blocks {}
  set number 0
  foreach line $lines {
    incr number
    if {![regexp {^(\s*)#\s?(.*)$} $line -> indent text]} {
      continue
    }
    set depth [string length $indent]
    set last [lindex $blocks end]
    if {$last ne "" && [dict get $last end] == $number - 1} {
      dict set last end $number
      dict lappend last text $text
      lset blocks end $last
    } else {
      set gap [expr {$number == 1 || [string trim [lindex $lines $number-2]] eq ""}]
      lappend blocks [dict create depth $depth first $number end $number reach 0 gap $gap text [list $text]]
    }
  }
  set count [llength $blocks]
  for {set i 0} {$i < $count} {incr i} {
    set reach [expr {[llength $lines] + 1}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[dict get [lindex $blocks $j] depth] <= [dict get [lindex $blocks $i] depth]} {
        set reach [dict get [lindex $blocks $j] first]
        break
      }
    }
    lset blocks $i [dict replace [lindex $blocks $i] reach $reach]
  }
  return $blocks
}

proc comments_for {origin} {
  global blocks shown
  set text {}
  foreach place $origin {
    lassign $place file line
    if {![dict exists $blocks $file]} {
      dict set blocks $file [comment_blocks $file]
    }
    set index 0
    foreach block [dict get $blocks $file] {
      set key $file:$index
      incr index
      if {[info exists shown($key)] || $line <= [dict get $block end] || $line >= [dict get $block reach]} {
        continue
      }
      set shown($key) 1
      if {[dict get $block gap]} {
        append text \n
      }
      foreach comment [dict get $block text] {
        append text "# $comment\n"
      }
    }
  }
  return $text
}

# COMMAND TEXT
proc number {value} {
  regsub {\.?0+$} [format %.2f $value] {}
}

proc object_text {word} {
  set kinds [lsort -unique [lmap item $word { lindex [split $item :] 0 }]]
  if {[llength $kinds] != 1 || ![string match @* $kinds]} {
    return ""
  }
  set names [lmap item $word { string range $item [string first : $item]+1 end }]
  if {$kinds eq "@all"} {
    return "\[$names\]"
  }
  if {[llength $names] == 1 && [regexp {^\w+$} $names]} {
    return "\[get_[string range $kinds 1 end] $names\]"
  }
  return "\[get_[string range $kinds 1 end] {[join $names]}\]"
}

proc command_text {command words} {
  set text $command
  foreach word $words {
    set objects [expr {[llength $word] > 0 ? [object_text $word] : ""}]
    if {$objects ne ""} {
      append text " $objects"
    } elseif {[string match *@* $word]} {
      fail "$command: objects of several kinds in one argument: $word"
    } elseif {[regexp {^[-\w.*/]+$} $word]} {
      append text " $word"
    } else {
      append text " {$word}"
    }
  }
  return $text
}

# A port delay with a reference register becomes a plain number against the
# clock port, once for max and once for min.
proc port_delays {command words} {
  global references
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return [list [command_text $command $words]]
  }
  set clock [string range [lindex $words $at+1] [string length @reference:] end]
  set words [lreplace $words $at $at+1]
  if {"-clock_fall" in $words || "-network_latency_included" in $words || "-source_latency_included" in $words} {
    fail "$command $words: only a rising clock without latency options can take a reference register"
  }
  set value_at [lsearch -regexp $words {^-?[0-9.]+$}]
  if {$value_at < 0} {
    fail "$command $words: no delay value"
  }
  set budget [lindex $words $value_at]
  set sides [lsearch -all -inline -regexp $words {^-(max|min)$}]
  if {$sides eq ""} {
    set sides {-max -min}
  }
  set lines {}
  foreach side $sides {
    set arrival [dict get $references $clock [expr {$side eq "-max" ? "late" : "early"}]]
    set delay [expr {$command eq "set_output_delay" ? $budget - $arrival : $budget + $arrival}]
    set line [lreplace $words $value_at $value_at [number $delay]]
    if {$side ni $line} {
      set line [linsert $line 0 $side]
    }
    lappend lines "[command_text $command $line] ;# budget [number $budget]"
  }
  return $lines
}

# STANDALONE SDC
set blocks {}
set body {}
foreach entry $records {
  lassign $entry origin command words
  append body [comments_for $origin]
  foreach line [port_delays $command $words] {
    append body $line\n
  }
}

set channel [open $output.tmp w]
puts $channel "# Generated by scripts/views_sdc.tcl (make views) from [file tail $sdc_file] on the routed layout"
puts $channel "# at [string toupper $corner] with its extracted parasitics. It reads with no other file. Do not edit."
puts $channel "#"
puts $channel "# PORT DELAY REFERENCE"
puts $channel "# Every port delay counts from the clock edge at the clock port of the block. It holds the"
puts $channel "# budget shifted by the clock arrival at the register nearest the mean arrival of the registers"
puts $channel "# of that clock, its late arrival in -max delays and its early arrival in -min delays. Input"
puts $channel "# delays add the arrival and output delays subtract it. Times are in ps."
puts $channel "#"
puts $channel [format "# %-10s %8s %8s %8s  %s" clock mean early late register]
dict for {name reference} $references {
  puts $channel [format "# %-10s %8.2f %8.2f %8.2f  %s" $name [dict get $reference mean] [dict get $reference early] \
    [dict get $reference late] [dict get $reference pin]]
}
puts -nonewline $channel $body
close $channel
file rename -force $output.tmp $output
puts "wrote $output"
