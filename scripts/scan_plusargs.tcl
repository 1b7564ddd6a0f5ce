# INPUTS
lassign $argv report chains
if {[llength $argv] != 2 || ![string is integer -strict $chains]} {
  puts "FAIL scan_shift: usage CHAIN_REPORT CHAINS"
  exit 1
}
if {![file readable $report]} {
  puts "FAIL scan_shift: no chain report $report"
  exit 1
}
set channel [open $report]
set lines [split [string trim [read $channel]] \n]
close $channel

if {![regexp {^chain\s+clock\s+length} [lindex $lines 0]]} {
  puts "FAIL scan_shift: $report does not start with the chain table's header"
  exit 1
}
# Every chain exactly once, and nothing else
set lengths [dict create]
foreach line [lrange $lines 1 end] {
  if {![regexp {^(\d+)\s+(clk_core|clk_cfg)\s+(\d+)\s} $line -> chain clock length]} {
    puts "FAIL scan_shift: line not understood in $report: $line"
    exit 1
  }
  if {[dict exists $lengths $chain]} {
    puts "FAIL scan_shift: chain $chain listed twice in $report"
    exit 1
  }
  dict set lengths $chain $length
}
# ARGUMENTS
set arguments {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $lengths $chain]} {
    puts "FAIL scan_shift: chain $chain missing from $report"
    exit 1
  }
  lappend arguments +length$chain=[dict get $lengths $chain]
}
if {[dict size $lengths] != $chains} {
  puts "FAIL scan_shift: $report lists [dict size $lengths] chains, not $chains"
  exit 1
}
puts [join $arguments]
