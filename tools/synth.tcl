# SETTINGS
# Words of the form key=value replace these defaults, and the other words name RTL files.
array set setting {
    top gre
    num_candidates 12
    sdc constraints/gre_func.sdc
    out build/synth
    threads 4
    platform ""
    slvt_price 0.5
}
set sources {}
foreach word $argv {
    if {[regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        if {![info exists setting($key)]} { error "unknown setting $key" }
        set setting($key) $value
    } else {
        lappend sources $word
    }
}
if {![llength $sources]} { error "no RTL files given" }
if {$setting(platform) eq ""} { set setting(platform) $::env(FLOW_HOME)/platforms/asap7 }
set out $setting(out)
file mkdir $out
set_thread_count $setting(threads)

# LIBRARIES
# LVT comes first, so it sets the units and gives the flops. RVT and SLVT add logic only. The macros come last,
# since their views are in ns and pF.
set lib_dir $setting(platform)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_lef $setting(platform)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $setting(platform)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $setting(platform)/lef/fakeram_256x128.lef
read_lef $setting(platform)/lef/fakeram7_256x32.lef
flow_source $setting(platform)/setRC.tcl

# CELL CHOICE
# The weak xp cells are barred as in the layout flow, because they crowd the pins. Scan flops are left to the
# flow, and flops without a scan twin (Q-output x4, set/reset, latches) are barred, so that the flow can swap
# every flop.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*}

# An SLVT cell counts as this share larger than its LVT twin, which keeps SLVT to the paths that need it.
set_layout_estimate -figures [list leak_price $setting(slvt_price)]

# REGISTERS
# Registers keep their names and values, so that the RTL check and the equivalence proof pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# Flat names keep the hierarchy with slashes, as the layout scripts and constraints look them up.
set_flatten_separator /
read_rtl -top $setting(top) -parameter NUM_CANDIDATES=$setting(num_candidates) -ignore_assertions $sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $setting(sdc)

# Port budgets count from the registers' mean clock arrival. A network latency of the planned insertion
# delay puts the ports there and leaves the estimate of the tree to the gated branches.
set_clock_latency 300 [all_clocks]

# The clock gates that the RTL places stay, also those that are always open.
set clock_gates [get_cells -hierarchical {*u_icg}]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

# SYNTHESIS
file delete -force $out/stages
synthesize -effort high -stages $out/stages
write_netlist $out/$setting(top)_synth.v

# REPORTS
set count(all) 0
foreach kind {flops buffers ties macros slvt} { set count($kind) 0 }
set area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    incr count(all)
    set area [expr {$area + [get_property $cell area]}]
    if {[string match *_SL $name]} { incr count(slvt) }
    if {[regexp {^(DFF|SDF)} $name]} { incr count(flops) }
    if {[regexp {^(BUF|HB)} $name]} { incr count(buffers) }
    if {[string match TIE* $name]} { incr count(ties) }
    if {[string match fakeram* $name]} { incr count(macros) }
}
set report [open $out/report.txt w]
puts $report "num_candidates $setting(num_candidates)"
puts $report "cells          $count(all)"
puts $report "flops          $count(flops)"
puts $report "logic_cells    [expr {$count(all) - $count(buffers) - $count(ties) - $count(macros)}]"
puts $report "macros         $count(macros)"
puts $report "area_um2       [format %.1f $area]"
puts $report "slvt_cells     $count(slvt)"
puts $report "slvt_share     [format %.3f [expr {double($count(slvt)) / $count(all)}]]"
close $report
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
