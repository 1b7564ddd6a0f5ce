source [file dirname [info script]]/lib.tcl
source [file dirname [info script]]/../scripts/views_kit.tcl

# One corner and one mode a session: with several corners loaded, the fast
# model would take the slow corner's clock-to-output and hide hold misses at
# the SoC level.
set view_mode $::env(VIEW_MODE)
set view_corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
set library gre_${view_mode}_$view_corner
set ::gre_block_views 1

# ROUTED LAYOUT
# The kit's sequential libraries are read from a copy, so that the clock
# gates pass the clock with scan_en held at 1 in shift mode.
define_corners $view_corner
read_kit_liberty $view_corner $build_dir/views_work/$library
read_db $build_dir/final.odb

# The views carry the sign-off extraction's parasitics, which have 14% less
# capacitance per net than the router's own (tools notes). The constraints
# come after them, since the port budgets take their reference register from
# the clock arrivals with the wires present.
read_spef -corner $view_corner $view_dir/gre_$view_corner.spef
read_constraints propagated
write_timing_model -corner $view_corner -library_name $library $view_dir/$library.lib

# CORNER-FREE VIEWS
if {$view_mode eq [lindex $::env(VIEW_MODES) 0] && $view_corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $view_dir/gre.v
  write_abstract_lef -bloat_occupied_layers $view_dir/gre.lef.tmp

  # The abstract is written without SYMMETRY. The SoC may place the block at
  # R0 or MY only, because the M8 heights of its grid count from the south edge.
  set channel [open $view_dir/gre.lef.tmp]
  set lef [read $channel]
  close $channel
  if {[regexp -line {^[ \t]*SYMMETRY\M} $lef]} {
    fail "the abstract already states a symmetry"
  }
  if {[regsub -line {^([ \t]*)(SIZE [^;]*;)$} $lef "\\1\\2\n\\1SYMMETRY Y ;" lef] != 1} {
    fail "the abstract has no single SIZE statement to put SYMMETRY after"
  }
  set channel [open $view_dir/gre.lef.tmp w]
  puts -nonewline $channel $lef
  close $channel
  file rename -force $view_dir/gre.lef.tmp $view_dir/gre.lef
}
