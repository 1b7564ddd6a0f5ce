source $::env(FLOW_SETTINGS)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
# The open OpenROAD can't read the router's database, so the layout comes as
# DEF.
read_def $::env(PICTURE_DEF)

# Supply straps and rails would hide the cells and signal wires. The
# placement view leaves out the wires as well.
set hidden {{Nets/Power} {Nets/Ground} {Misc/Instances/Pin Names} {Instances/Physical/Fill cell}}
if {[info exists ::env(PICTURE_WIRES)] && !$::env(PICTURE_WIRES)} {
  lappend hidden {Nets/Signal} {Nets/Clock}
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
