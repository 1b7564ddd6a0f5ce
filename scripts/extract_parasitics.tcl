# The kit has one set of extraction rules, which serves both corners.
foreach name {CHECK_ODB CHECK_RULES CHECK_SPEF} {
  if {![info exists ::env($name)]} {
    puts "FAIL extraction: $name is not set"
    exit 1
  }
}
foreach name {CHECK_ODB CHECK_RULES} {
  if {![file readable $::env($name)]} {
    puts "FAIL extraction: cannot read $::env($name)"
    exit 1
  }
}

set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
read_db $::env(CHECK_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CHECK_RULES)
write_spef $::env(CHECK_SPEF)
puts "extracted $::env(CHECK_SPEF)"
