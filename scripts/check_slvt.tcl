# INPUTS
foreach name {CHECK_ODB SLVT_LIMIT_PCT} {
  if {![info exists ::env($name)]} {
    puts "FAIL slvt: $name is not set"
    exit 1
  }
}
if {![file readable $::env(CHECK_ODB)]} {
  puts "FAIL slvt: no database $::env(CHECK_ODB)"
  exit 1
}
set limit $::env(SLVT_LIMIT_PCT)
read_db $::env(CHECK_ODB)

# CELLS BY THRESHOLD
# Logic, flops, clock cells and tie cells count. Fill and decap (spacers),
# taps and the SRAM macros do not.
array set cells {L 0 R 0 SL 0}
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP BLOCK}} {
    incr left_out
    continue
  }
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    puts "FAIL slvt: [$inst getName] is a $name of class $type, which the count does not know"
    exit 1
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    puts "FAIL slvt: [$inst getName] is a $name of no known threshold"
    exit 1
  }
  incr cells($flavour)
}

set total [expr {$cells(L) + $cells(R) + $cells(SL)}]
if {$total == 0} {
  puts "FAIL slvt: the database holds no standard cell"
  exit 1
}
set share [expr {100.0 * $cells(SL) / $total}]
puts [format "standard cells %d: LVT %d, RVT %d, SLVT %d (%d fill, decap, tap and macro instances left out)" \
  $total $cells(L) $cells(R) $cells(SL) $left_out]
if {$share <= $limit} {
  puts [format "PASS slvt: %.2f%% of standard cells are SLVT, limit %s%%" $share $limit]
} else {
  puts [format "FAIL slvt: %.2f%% of standard cells are SLVT, limit %s%%" $share $limit]
  exit 1
}
