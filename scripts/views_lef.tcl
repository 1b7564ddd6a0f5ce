# INPUTS
foreach name {FLOW_HOME VIEWS_LEF REFERENCE_DEF OUTLINE_UM} {
  if {![info exists ::env($name)]} {
    puts "FAIL lef: $name is not set"
    exit 1
  }
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend kit_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend kit_lefs $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeram7_256x32.lef
foreach file [concat $kit_lefs [list $::env(VIEWS_LEF) $::env(REFERENCE_DEF)]] {
  if {![file readable $file]} {
    puts "FAIL lef: cannot read $file"
    exit 1
  }
}

# VIEW AND ROUTED LAYOUT
# The kit's cell LEFs only serve the routed DEF, which is the reference.
foreach lef $kit_lefs {
  read_lef $lef
}
read_lef $::env(VIEWS_LEF)
read_def $::env(REFERENCE_DEF)

set master [[ord::get_db] findMaster gre]
if {$master eq "NULL"} {
  puts "FAIL lef: $::env(VIEWS_LEF) has no macro gre"
  exit 1
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failed 0

proc fault {message} {
  global failed
  puts "FAIL lef: $message"
  set failed 1
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# OUTLINE
set width [$master getWidth]
set height [$master getHeight]
set die [$block getDieArea]
set outline "[um $width] x [um $height]"
puts "lef outline $outline um, class [$master getType]"
if {$outline ne $::env(OUTLINE_UM)} {
  fault "outline $outline um, the floorplan gives $::env(OUTLINE_UM) um"
}
if {[$die dx] != $width || [$die dy] != $height || [$die xMin] != 0 || [$die yMin] != 0} {
  fault "outline $outline um differs from the routed die [um [$die dx]] x [um [$die dy]] um"
}
if {[$master getType] ne "BLOCK"} {
  fault "macro class [$master getType], not BLOCK"
}

# SYMMETRY
# The SoC may place the block at R0 or MY only, so the macro must state Y
# alone. The text is read as well as the database, which keeps no trace of a
# repeated statement.
set channel [open $::env(VIEWS_LEF)]
set lines [split [read $channel] \n]
close $channel
set inside 0
set statements {}
foreach line $lines {
  if {[regexp {^\s*MACRO\s+gre\s*$} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*END\s+gre\s*$} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^\s*SYMMETRY\s+([^;]*);} $line -> value]} {
    lappend statements [join [regexp -all -inline {\S+} $value]]
  }
}
puts "lef symmetry [expr {[llength $statements] ? [join $statements {, }] : {none}}],\
  read as X [$master getSymmetryX] Y [$master getSymmetryY] R90 [$master getSymmetryR90]"
if {[llength $statements] == 0} {
  fault "macro gre has no SYMMETRY statement"
} elseif {[llength $statements] > 1} {
  fault "macro gre has [llength $statements] SYMMETRY statements"
} elseif {[lindex $statements 0] ne "Y"} {
  fault "macro gre states SYMMETRY [lindex $statements 0], not Y"
} elseif {[$master getSymmetryX] || ![$master getSymmetryY] || [$master getSymmetryR90]} {
  fault "macro gre reads with symmetry X [$master getSymmetryX] Y [$master getSymmetryY] R90 [$master getSymmetryR90]"
}

# OBSTRUCTIONS
set blocked {}
foreach box [$master getObstructions] {
  dict set blocked [[$box getTechLayer] getName] 1
}
puts "lef obstructions on [lsort [dict keys $blocked]]"
foreach layer {M8 M9} {
  if {[dict exists $blocked $layer]} {
    fault "obstruction on $layer, which carries the top's grid"
  }
}

# PINS
proc edges {shapes} {
  global width height
  set found {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 == 0} { lappend found W }
    if {$x1 == $width} { lappend found E }
    if {$y0 == 0} { lappend found S }
    if {$y1 == $height} { lappend found N }
  }
  return [expr {[llength $found] ? [lsort -unique $found] : "inside"}]
}

set view {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set view [$mterm getName] [list [$mterm getIoType] [lsort $shapes]]
}
set routed {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set routed [$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
}

puts "lef pins [dict size $view], routed DEF pins [dict size $routed]"
foreach name [lsort [dict keys $routed]] {
  if {![dict exists $view $name]} {
    fault "pin $name of the routed DEF is missing"
  }
}
set summary {}
foreach name [lsort [dict keys $view]] {
  if {![dict exists $routed $name]} {
    fault "pin $name is not a pin of the routed DEF"
    continue
  }
  lassign [dict get $view $name] direction shapes
  lassign [dict get $routed $name] routed_direction routed_shapes
  set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
  set routed_layers [lsort -unique [lmap shape $routed_shapes { lindex $shape 0 }]]
  set edge [edges $shapes]
  if {$direction ne $routed_direction} {
    fault "pin $name is $direction, $routed_direction in the routed DEF"
  }
  if {$layers ne $routed_layers} {
    fault "pin $name is on $layers, on $routed_layers in the routed DEF"
  }
  if {$edge ne [edges $routed_shapes]} {
    fault "pin $name is on edge $edge, on [edges $routed_shapes] in the routed DEF"
  }
  if {$shapes ne $routed_shapes} {
    fault "pin $name has [llength $shapes] shapes that differ from the [llength $routed_shapes] of the routed DEF"
  }
  dict incr summary "$direction $layers $edge"
}
dict for {key count} $summary {
  puts "lef pins $key: $count"
}

if {$failed} {
  exit 1
}
puts "PASS lef"
