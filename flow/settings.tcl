# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set vt_tags {L R SL}
set corners {ss ff}
set corner_files(ss) SS
set corner_files(ff) FF
set macro_masters {fakeram_256x128 fakeram7_256x32}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICGx*DC_ASAP7*}

# FLOORPLAN
# The outline follows the first synthesis at 46% and is frozen at RTL freeze
# (make flow-outline prints the figures from a netlist).
set target_utilization 0.46
set target_aspect 1.4
set core_width 170.856
set core_height 122.040
set core_margin 2.160                    ;# die edge to core, eight rows

# MACROS
# Columns count from the core's west edge and rows from its south edge. The
# codebook columns face each other across the channel; the others keep two
# halos apart.
set macro_halo 2.0
set macro_channel 20.088                 ;# between the two codebook halves, with room for leaf clock buffers
set macro_place {
  u_codebook/u_sram_lo/u_macro {column 0 row 0 orient MY}
  u_codebook/u_sram_hi/u_macro {column 1 row 0 orient R0}
  u_rpt_table/u_sram0/u_macro  {column 2 row 0 orient MY}
  u_rpt_table/u_sram1/u_macro  {column 2 row 1 orient MY}
}
set channel_mouth_depth 4.320            ;# soft blockage north of the codebook channel

# REGIONS
set rf_pattern u_beam_rf/*
set rf_operand_pattern {u_lane*/operand_*}
set rf_slice_columns 8                   ;# slices in rows of eight, four rows
set rf_density 0.50
set rf_aspect 1.0
set rf_west_gap 10.0                      ;# fetch between the macro band and the file
set rf_padding 1                         ;# sites each side of a file cell
set lane_patterns {u_lane0/* north u_lane1/* south}
set lane_density 0.60

# PINS
# The pins are frozen with the outline. Every grade places them from this
# file, which make pin-placement writes from a routed layout.
set pin_placement flow/gre_pins.tcl
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_groups {
  west  {rpt_*}
  east  {cmd_* res_*}
  south {cfg_* rst_core_n rst_cfg_n scan_*}
}
# Buses with a constant bit keep their pins together in bit order, so that
# the constant pin stands among its neighbours.
set pin_order_buses {res_tdata cfg_bresp cfg_rresp}
set clock_pins {clk_core clk_cfg}
set clock_pin_pitch 4.320                ;# clock pins beside the middle of the south edge

# TAPS
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L

# POWER GRID
set rail_width 0.018
set strap_m5 {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set strap_m7 {width 0.544 spacing 0.096 pitch 10.800 offset 2.000}
set cut_pitch_m6_m7 {0.078 0.078}

# ROUTING
set signal_layers M2-M7
set clock_layers M5-M7                  ;# clock wires on M5 and above, as planned
set top_routing_layer M7
set layer_adjustment 0.25

# PLACEMENT
set place_density 0.62

# SCAN
set scan_chain_count 16
set scan_cfg_chain 15                    ;# the clk_cfg chain; all others take clk_core
set scan_excluded {u_rst_core_sync/* u_rst_cfg_sync/*}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 16                 ;# flops on one leaf buffer, for sharp edges at the flops
set cts_sram_leaf_buffer BUFx16f_ASAP7_75t_L
set cts_sram_clock_levels 2             ;# tree levels above its leaf net that an SRAM may take its clock from, by a buffer of its own
set cts_sram_clock_lead 10              ;# ps by which an SRAM may come before the earliest flop of its clock
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_wire_layer M5
set cts_sink_slew 55                    ;# ps at SS, held under 60 ps at TT after routing
set cts_tool_options {}
set cts_split_slew 60                    ;# ps at SS on a net of leaf buffers, as at the register pins
set cts_latency_target {250 300}         ;# ps
set cts_skew_target 60
set cts_skew_aim 52                      ;# the tree's own bound, with room for routing under the target
set cts_latency_limit 350
set cts_skew_limit 80
set cts_balance_buffer BUFx4_ASAP7_75t_L
set cts_balance_offset 25               ;# ps by which the mean of clk_cfg follows that of clk_core at least
set cts_balance_tolerance 25            ;# ps by which it may follow beyond that

# CLOCK GATES
# The gate structure (flow/clock_gates.tcl; plan, gate structure).
set cts_gate_group_size 64               ;# flops of one gate or copy at most
set cts_gate_group_span 25               ;# um along either side of a group's box at most
set cts_gate_group_least 8               ;# a group of this many flops or fewer is not halved for its span
set cts_gate_copies_by_tree 0            ;# 1 lets the tree builder copy gates further
set cts_gate_dont_use {}                  ;# gate cells that the tree builder may not size to

# TIMING REPAIR
set setup_margin 0
set hold_margin 10
set hold_buffer BUFx2_ASAP7_75t_L
# The kit's delay cells are barred with the other xp cells. Freed in RVT
# for repair, one HB4xp67 gives the hold delay of three BUFx2 at FF in 1.4
# times the area of one.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Hold repair pads only the ends under its margin; the tool hook gives the
# option that stops it keeping further slack in hand.
set hold_repair_options {}
set max_utilization 85

# RECOVERY
# Routing moved the worst setup slack by up to 5.2 ps from the global-route
# estimate; recovery keeps twice that.
set recover_percent 100                  ;# share of the paths with slack that give it back
set recover_setup_margin 10
set recover_vt_steps {SL L L R}          ;# SLVT to LVT, then LVT to RVT

# ECO
# Per endpoint, the sign-off view reads hold at most 4.9 ps below the flow's
# where either reads under 30 ps, and setup above it on every endpoint under
# 50 ps (plan, hold margin). This grade holds at least 4 ps at sign-off.
set eco_hold_margin 9
set eco_setup_margin 0

# FINISH
set filler_cells {}
foreach vt $vt_tags {
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
