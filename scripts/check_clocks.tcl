# INPUTS
foreach name {CHECK_ODB CHECK_SPEF CHECK_SDC CHECK_MODE CHECK_CORNER LATENCY_LIMIT_PS SKEW_LIMIT_PS FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "FAIL clocks: $name is not set"
    exit 1
  }
}
foreach name {CHECK_ODB CHECK_SPEF CHECK_SDC} {
  if {![file readable $::env($name)]} {
    puts "FAIL clocks: cannot read $::env($name)"
    exit 1
  }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set latency_limit $::env(LATENCY_LIMIT_PS)
set skew_limit $::env(SKEW_LIMIT_PS)
set clocks {clk_core clk_cfg}
set label "$mode/$corner"

# LIBRARIES
# The constraints derate the typical-only SRAM views by the corner's role.
switch $corner {
  SS { set ::env(SIGNOFF_ROLE) slow }
  FF { set ::env(SIGNOFF_ROLE) fast }
  default {
    puts "FAIL clocks: corner $corner is neither SS nor FF"
    exit 1
  }
}
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) $mode
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {LVT RVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend libraries $library_dir/asap7sc7p5t_[format $pattern $flavour $corner]
  }
}
lappend libraries $library_dir/fakeram_256x128.lib $library_dir/fakeram7_256x32.lib
foreach library $libraries {
  if {![file readable $library]} {
    puts "FAIL clocks: no Liberty file $library"
    exit 1
  }
  read_liberty $library
}

# DESIGN
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS ON THE TREES
# Drivers that the extraction left out, wholly or in part, must drive no
# clock.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set expected 0
set sections 0
set listed 0
set bare 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
    incr expected $count
    incr sections
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    incr listed
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    set port [get_ports -quiet $pattern]
    if {[llength $pin] == 1 ? [sta::is_clock $pin] : ($port eq "" || $name in $clocks)} {
      puts "FAIL clocks $label: no parasitics on $name"
      incr bare
    }
  }
}
if {$sections != 2 || $listed != $expected} {
  puts "FAIL clocks $label: the parasitic annotation report was not understood"
  exit 1
}
if {$bare} {
  puts "FAIL clocks $label: $bare unannotated drivers on clock nets"
  exit 1
}

# ARRIVALS AT THE SINKS
# A sink is the clock pin of a register or an SRAM. The latency is the late
# arrival of the rising edge, with the constraints' derates, and the skew is
# its spread over the sinks of one clock.
set all_sinks [all_registers -clock_pins]
set claimed 0
set failures 0
set rows {}
foreach clock $clocks {
  set latencies {}
  set macros 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    incr claimed
    set latency [get_property $pin arrival_max_rise]
    if {![string is double -strict $latency] || abs($latency) > 1e6} {
      puts "FAIL clocks $label: no $clock arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {$master ne "NULL" && [$master getType] eq "BLOCK"} {
      incr macros
    }
    lappend latencies $latency
  }
  if {![llength $latencies]} {
    puts "FAIL clocks $label: $clock reaches no sink"
    exit 1
  }
  set latencies [lsort -real $latencies]
  set minimum [lindex $latencies 0]
  set maximum [lindex $latencies end]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set skew [expr {$maximum - $minimum}]
  set met [expr {$maximum <= $latency_limit && $skew <= $skew_limit}]
  if {!$met} {
    incr failures
  }
  lappend rows [format "%-6s %-6s %-9s %6d %6d %8.1f %8.1f %8.1f %8.1f  %s" $mode $corner $clock \
    [expr {[llength $latencies] - $macros}] $macros $minimum $mean $maximum $skew [expr {$met ? "PASS" : "FAIL"}]]
}

# Every register must belong to one of the clocks, or its tree went unmeasured.
if {$claimed != [llength $all_sinks]} {
  puts "FAIL clocks $label: [llength $all_sinks] register clock pins, $claimed reached by $clocks"
  incr failures
}

puts "mode   corner clock      flops macros   min_ps  mean_ps   max_ps  skew_ps  result"
foreach row $rows {
  puts $row
}
if {$failures} {
  puts "FAIL clocks $label: limits $latency_limit ps latency and $skew_limit ps skew"
  exit 1
}
puts "PASS clocks $label: latency at most $latency_limit ps and skew at most $skew_limit ps"
