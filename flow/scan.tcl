source [file dirname [info script]]/lib.tcl
load_stage floorplan

# SCAN FLOP SWAP
# Each plain flop is rebuilt as the scan flop of the same drive and
# threshold, under its own name, with D, CLK and QN on the same nets; SI and
# SE stay open until the chains are stitched after placement. A swap in place
# is refused because the scan flop has more pins.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> kind suffix]} {
    set gate_or_scan [regexp {^(ICG|SDF)} $name]
    if {[$master getType] eq "CORE" && [$master isSequential] && !$gate_or_scan && ![matches_any [$inst getName] $scan_excluded]} {
      fail "[$inst getName] is a $name, which has no scan twin"
    }
    continue
  }
  if {[matches_any [$inst getName] $scan_excluded]} {
    lappend kept [$inst getName]
    continue
  }
  if {![dict exists $scan_swap $kind]} {
    fail "no scan flop given for $kind"
  }
  set scan_master [$db findMaster [dict get $scan_swap $kind]$suffix]
  if {$scan_master eq "NULL"} {
    fail "[dict get $scan_swap $kind]$suffix is not in the libraries"
  }

  set inst_name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer flops kept"
if {[llength $kept] == 0} {
  fail "no reset synchronizer flop matches $scan_excluded"
}

global_connect
file mkdir $build_dir/reports
set channel [open $build_dir/reports/scan_swap.rpt w]
puts $channel "swapped $swapped"
puts $channel "kept [llength $kept]"
foreach name [lsort $kept] {
  puts $channel "kept_flop $name"
}
close $channel

save_stage scan
