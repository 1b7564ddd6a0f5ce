# INPUTS
foreach name {VIEW_DEF VIEW_SPEF FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "FAIL view extraction: $name is not set"
    exit 1
  }
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : 4}]

# LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_def $::env(VIEW_DEF)

# EXTRACTION
# The platform's layer values give the vias their resistance, which the
# technology LEF leaves out. One set of rules serves both corners. A library
# sets the units that the layer values are given in.
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
puts "extracted $::env(VIEW_SPEF)"
