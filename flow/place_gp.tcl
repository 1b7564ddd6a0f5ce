source [file dirname [info script]]/lib.tcl
load_stage scan

set block [ord::get_db_block]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN
file mkdir $build_dir/reports
source [file dirname [info script]]/scan_stitch.tcl

# CONSTANT OUTPUTS
# Synthesis drives every constant output from one tie cell through a buffer
# each. Each such port gets a tie cell of its own at its pin instead, so that
# the pin can stand among its group wherever the group lies.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [set net [$bterm getNet]] eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [is_tie $driver]} {
    continue
  }
  set input [$driver findITerm A]
  if {$input eq "NULL" || [set source [$input getNet]] eq "NULL"} {
    continue
  }
  set tie ""
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] && [is_tie [$iterm getInst]]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq ""} {
    continue
  }
  set master [$tie getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  foreach iterm [$driver getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $driver
  set own [odb::dbInst_create $block $master "[string map {[ _ ] {}} [$bterm getName]]_tie"]
  [$own findITerm $output] connect $net
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $own setLocation $x $y
  $own setPlacementStatus PLACED
  puts "[$bterm getName] tied by [$own getName]"
}
remove_unloaded_ties

# PORT BUFFERS
# Every port that switches meets one buffer of its own, so the outside sees
# one cell's load and drive.
buffer_ports -inputs -outputs

# The scan enable reaches every flop: repair gives it a buffer tree of its own.
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

report_stage place_gp
save_stage place_gp
