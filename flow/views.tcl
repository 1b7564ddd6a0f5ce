source [file dirname [info script]]/lib.tcl

# One corner a session: with several loaded, the fast view would take the
# slow corner's clock-to-output and hide hold misses at the SoC level.
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
set ::gre_block_views 1
load_stage final propagated

# The views carry the sign-off extraction's parasitics, which have 14% less
# capacitance per net than the router's own (tools notes).
set view_dir $build_dir/views
file mkdir $view_dir
file copy -force $::env(VIEW_SPEF) $view_dir/gre_$view_corner.spef
read_spef -corner $view_corner $view_dir/gre_$view_corner.spef
read_constraints propagated
write_timing_model -corner $view_corner -library_name gre_$view_corner $view_dir/gre_$view_corner.lib

# CORNER-FREE VIEWS
if {$view_corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/gre.lef
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $view_dir/gre.v
}
