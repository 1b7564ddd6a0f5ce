set_cmd_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk_core -period $gre_core_period [get_ports clk_core]
create_clock -name clk_cfg -period $gre_cfg_period [get_ports clk_cfg]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# Paths between the two clocks take the larger figure in both directions.
set_clock_uncertainty -setup 60 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 60 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -hold 8 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 -from [get_clocks clk_cfg] -to [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST MODE
if {$gre_test_value ne "free"} {
    # Held static in each mode: 0 in func, 1 in shift, where it also bypasses the reset synchronizers.
    set_case_analysis $gre_test_value [get_ports scan_mode]
    # Held static in each mode: 0 in func, 1 in shift, where every flop takes scan_in and every clock gate is open.
    set_case_analysis $gre_test_value [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, while the kit's cells are about 1.4 times slower at SS and 1.22 times
# faster at FF than at TT. The macros are slowed by 40% at SS and sped up by 22% at FF, and take 10% the
# other way and at TT. Without a sign-off corner (the layout flow loads SS and FF together) both apply.
if {[info exists ::SIGNOFF_ROLE]} {
    set gre_corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set gre_corner_role $::env(SIGNOFF_ROLE)
} else {
    set gre_corner_role both
}
switch $gre_corner_role {
    slow    { set gre_sram_late 1.40; set gre_sram_early 0.90 }
    fast    { set gre_sram_late 1.10; set gre_sram_early 0.78 }
    typical { set gre_sram_late 1.10; set gre_sram_early 0.90 }
    default { set gre_sram_late 1.40; set gre_sram_early 0.78 }
}
foreach gre_macro {fakeram_256x128 fakeram7_256x32} {
    set_timing_derate -late $gre_sram_late -cell_delay [get_lib_cells */$gre_macro]
    set_timing_derate -early $gre_sram_early -cell_delay [get_lib_cells */$gre_macro]
}

# PORT ENVIRONMENT
# The block's own timing views leave the driver out, since the SoC times its own.
if {![info exists ::gre_block_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set gre_core_clock [at_mean_arrival clk_core]
set gre_cfg_clock [at_mean_arrival clk_cfg]

# REPORT STREAM
set gre_inputs [get_ports {rpt_tvalid rpt_tdata[*] rpt_tlast}]
set_input_delay {*}$gre_core_clock -max 450 $gre_inputs
set_input_delay {*}$gre_core_clock -min 0 $gre_inputs
set_output_delay {*}$gre_core_clock -max 450 [get_ports rpt_tready]
set_output_delay {*}$gre_core_clock -min 0 [get_ports rpt_tready]

# COMMAND
set gre_inputs [get_ports {cmd_valid cmd_data[*] cmd_last}]
set_input_delay {*}$gre_core_clock -max 400 $gre_inputs
set_input_delay {*}$gre_core_clock -min 0 $gre_inputs
set_output_delay {*}$gre_core_clock -max 400 [get_ports cmd_ready]
set_output_delay {*}$gre_core_clock -min 0 [get_ports cmd_ready]

# RESULTS
set gre_outputs [get_ports {res_tvalid res_tdata[*] res_tlast}]
set_input_delay {*}$gre_core_clock -max 400 [get_ports res_tready]
set_input_delay {*}$gre_core_clock -min 0 [get_ports res_tready]
set_output_delay {*}$gre_core_clock -max 400 $gre_outputs
set_output_delay {*}$gre_core_clock -min 0 $gre_outputs

# CONTROL
set gre_inputs [get_ports {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready}]
set gre_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid cfg_rdata[*] cfg_rresp[*]}]
set_input_delay {*}$gre_cfg_clock -max 1100 $gre_inputs
set_input_delay {*}$gre_cfg_clock -min 0 $gre_inputs
set_output_delay {*}$gre_cfg_clock -max 1100 $gre_outputs
set_output_delay {*}$gre_cfg_clock -min 0 $gre_outputs

# SCAN CHAINS
# Chains 0 to 14 run on clk_core and chain 15 on clk_cfg. The test controller outside takes half of each
# cycle at these ports and the block the other half, in both modes, since scan_out is launched by the
# functional clock too.
set gre_scan_in {}
set gre_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend gre_scan_in [get_ports [format {scan_in[%d]} $chain]]
    lappend gre_scan_out [get_ports [format {scan_out[%d]} $chain]]
}
set_input_delay {*}$gre_core_clock -max [expr {$gre_core_period / 2}] $gre_scan_in
set_input_delay {*}$gre_core_clock -min 0 $gre_scan_in
set_output_delay {*}$gre_core_clock -max [expr {$gre_core_period / 2}] $gre_scan_out
set_output_delay {*}$gre_core_clock -min 0 $gre_scan_out
set_input_delay {*}$gre_cfg_clock -max [expr {$gre_cfg_period / 2}] [get_ports {scan_in[15]}]
set_input_delay {*}$gre_cfg_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$gre_cfg_clock -max [expr {$gre_cfg_period / 2}] [get_ports {scan_out[15]}]
set_output_delay {*}$gre_cfg_clock -min 0 [get_ports {scan_out[15]}]

# In the layout flow scan_en is timed like scan_in, so that it gets a buffer tree.
if {$gre_test_value eq "free"} {
    set_input_delay {*}$gre_core_clock -max [expr {$gre_core_period / 2}] [get_ports scan_en]
    set_input_delay {*}$gre_core_clock -min 0 [get_ports scan_en]
}

# RESETS
# rst_core_n is asynchronous. It reaches only its synchronizer in func, and the synchronous resets through
# the scan_mode bypass in shift. It is bounded to one core period, so that the wire settles within a cycle.
set_max_delay $gre_core_period -ignore_clock_latency -from [get_ports rst_core_n]
# An asynchronous input has no hold relation to the capturing clock.
set_false_path -hold -from [get_ports rst_core_n]
# rst_cfg_n is asynchronous, as rst_core_n, and is bounded to one period of clk_cfg.
set_max_delay $gre_cfg_period -ignore_clock_latency -from [get_ports rst_cfg_n]
# An asynchronous input has no hold relation to the capturing clock.
set_false_path -hold -from [get_ports rst_cfg_n]
