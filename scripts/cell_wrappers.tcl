# INPUTS
if {[llength $argv] < 3} {
  puts "FAIL cell models: usage NETLIST OUTPUT MODEL..."
  exit 1
}
set netlist_file [lindex $argv 0]
set output_file [lindex $argv 1]
set model_files [lrange $argv 2 end]

proc read_file {name} {
  if {![file readable $name]} {
    puts "FAIL cell models: cannot read $name"
    exit 1
  }
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

# RVT MODELS
# Ports in header order, each with its direction from the declarations.
set models [dict create]
foreach file $model_files {
  set name ""
  foreach line [split [read_file $file] \n] {
    if {[regexp {^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)} $line -> name ports]} {
      set directions {}
    } elseif {$name ne "" && [regexp {^\s*(input|output)\s+([^;]+);} $line -> direction names]} {
      foreach port [split $names ,] {
        dict set directions [string trim $port] $direction
      }
    } elseif {$name ne "" && [regexp {^\s*endmodule} $line]} {
      set list {}
      foreach port [split $ports ,] {
        set port [string trim $port]
        if {![dict exists $directions $port]} {
          puts "FAIL cell models: no direction for $port of ${name}_ASAP7_75t_R in $file"
          exit 1
        }
        lappend list $port [dict get $directions $port]
      }
      dict set models $name $list
      set name ""
    }
  }
}
if {[dict size $models] == 0} {
  puts "FAIL cell models: no RVT model found in $model_files"
  exit 1
}

# CELLS OF THE NETLIST
set text [read_file $netlist_file]
set wanted [dict create]
set missing {}
foreach {whole name flavour} [regexp -all -inline -line {^\s*(\w+)_ASAP7_75t_(L|R|SL)\s} $text] {
  if {![dict exists $models $name]} {
    lappend missing ${name}_ASAP7_75t_$flavour
  } elseif {$flavour ne "R"} {
    dict set wanted "${name}_ASAP7_75t_$flavour" $name
  }
}
if {[llength $missing]} {
  puts "FAIL cell models: no model for [lsort -unique $missing]"
  exit 1
}

# WRAPPERS
# The kit ships simulation models for its RVT cells only. Every LVT and SLVT
# cell gets a module of its own name around the RVT model of its function.
set channel [open $output_file.tmp w]
puts $channel "// Written by scripts/cell_wrappers.tcl from $netlist_file: LVT and SLVT cells on RVT models."
foreach cell [lsort [dict keys $wanted]] {
  set name [dict get $wanted $cell]
  set ports [dict get $models $name]
  set names [dict keys $ports]
  puts $channel "\nmodule $cell ([join $names {, }]);"
  foreach {port direction} $ports {
    puts $channel "  $direction $port;"
  }
  set connections [lmap port $names {format ".%s(%s)" $port $port}]
  puts $channel "  ${name}_ASAP7_75t_R rvt ([join $connections {, }]);"
  puts $channel "endmodule"
}
close $channel
file rename -force $output_file.tmp $output_file
puts "cell models: [dict size $wanted] LVT and SLVT cells mapped onto RVT models"
