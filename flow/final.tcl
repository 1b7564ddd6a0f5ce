source [file dirname [info script]]/lib.tcl
load_stage eco propagated

# Fill takes the room that the padding kept free around the file's cells.
pad_register_file 0

# HAND-OFF
save_stage final
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/gre_final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/gre_final_pg.v

# FINAL TIMING
# Extraction drops the router's patches, so it comes after the database and
# DEF are written.
extract_and_annotate $build_dir/gre.spef
report_stage final
report_clock_skew
check_placement -verbose
