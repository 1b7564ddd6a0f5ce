source [file dirname [info script]]/lib.tcl

# DESIGN
foreach lef [lef_files] {
  read_lef $lef
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design gre
read_sdc $sdc_file

# OUTLINE
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
set die_urx [expr {$core_urx + $core_margin}]
set die_ury [expr {$core_ury + $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl
set_parasitic_estimates

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# MACRO COLUMNS
# Every column is one codebook macro high, so the band must fit with its
# halos under the core's top edge.
set band_height [expr {double([[[find_instance u_codebook/u_sram_lo/u_macro] getMaster] getHeight]) / $dbu}]
if {$core_height < $band_height + 2 * $macro_halo} {
  fail "core height $core_height um is below the macro band, $band_height um plus two halos of $macro_halo um"
}

set column_x [expr {$core_llx + $macro_halo}]
set column_left {}
foreach column {0 1 2} {
  set widest 0
  foreach {pattern place} $macro_place {
    if {[dict get $place column] == $column} {
      set master [[find_instance $pattern] getMaster]
      set widest [expr {max($widest, double([$master getWidth]) / $dbu)}]
    }
  }
  lappend column_left $column_x
  if {$column == 0} {
    set column_x [expr {$column_x + $widest + $macro_channel}]
  } else {
    set column_x [expr {$column_x + $widest + 2 * $macro_halo}]
  }
}

foreach {pattern place} $macro_place {
  set inst [find_instance $pattern]
  set master [$inst getMaster]
  set column [dict get $place column]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {$core_llx + ceil(([lindex $column_left $column] - $core_llx) / $site_width) * $site_width}]
  set y [expr {$core_lly + (ceil($macro_halo / $row_height) + ceil([dict get $place row] * $height / $row_height)) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $place orient]
  $inst setPlacementStatus FIRM
  # An instance halo holds the margins, not the corners.
  set halo [um $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts "macro [$inst getName] at [format {%.3f %.3f} $x $y] [dict get $place orient]"
}

set band_top 0
set band_right 0
foreach macro [find_instances */u_macro] {
  set box [$macro getBBox]
  set band_top [expr {max($band_top, double([$box yMax]) / $dbu)}]
  set band_right [expr {max($band_right, double([$box xMax]) / $dbu)}]
}

# CHANNEL MOUTH
# Soft blockage where the 256 read-data nets of both codebook halves leave
# the channel, so global placement does not crowd their way out. It stops
# short of the row ends and their end caps.
set lo_box [[find_instance u_codebook/u_sram_lo/u_macro] getBBox]
set hi_box [[find_instance u_codebook/u_sram_hi/u_macro] getBBox]
set mouth [list [expr {double([$lo_box xMax]) / $dbu + $macro_halo + 1}] $band_top \
  [expr {double([$hi_box xMin]) / $dbu - $macro_halo - 1}] [expr {$band_top + $channel_mouth_depth}]]
create_blockage -region $mouth -soft

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# REGIONS
# Storage flops and read multiplexers of the file keep to a square east of
# the macro band, with room for the fetch between, at half density so the
# crossbar has room to route. The lanes take the file's east edge, lane 0
# on the north half and lane 1 on the south half.
proc instances_area {insts} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) / $dbu * [$master getHeight] / $dbu}]
  }
  return $area
}

proc fence {name insts llx lly urx ury} {
  set region [odb::dbRegion_create [ord::get_db_block] ${name}_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $llx] [um $lly] [um $urx] [um $ury]
  set group [odb::dbGroup_create $region ${name}_group]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "$name: [llength $insts] cells, [format %.0f [instances_area $insts]] um2 in [format {%.1f %.1f %.1f %.1f} $llx $lly $urx $ury]"
}

# The lane operand flops end the one-cycle read, so they join the file's
# region: each read multiplexer then drives its operand flop over a short net.
set rf_cells [find_instances $rf_pattern]
if {[llength $rf_cells] == 0} {
  fail "no register file cells match $rf_pattern"
}
set operand_cells [find_instances $rf_operand_pattern]
if {[llength $operand_cells] != 128} {
  fail "[llength $operand_cells] lane operand flops match $rf_operand_pattern, 128 expected"
}
lappend rf_cells {*}$operand_cells
set rf_area [instances_area $rf_cells]
set rf_height [snap [expr {sqrt($rf_area / $rf_density / $rf_aspect)}] $row_height]
set rf_width [snap [expr {$rf_height * $rf_aspect}] $site_width]
set rf_llx [snap [expr {$band_right + $macro_halo + $rf_west_gap}] $site_width]
set rf_lly [snap [expr {$core_lly + ($core_height - $rf_height) / 2}] $row_height]
set rf_urx [expr {$rf_llx + $rf_width}]
set rf_ury [expr {$rf_lly + $rf_height}]
set rf_middle [snap [expr {($rf_lly + $rf_ury) / 2}] $row_height]

# REGISTER FILE SLICES
# Slice j is the fan-in cone of the four operand flops of bit j: their read
# multiplexers and the storage flops behind them. Each slice gets a fence of
# its own inside the file's square, so that no net from a storage flop to an
# operand flop leaves its slice. Cells in the cones of several slices (the
# address decode) stay free to sit between them.
proc operand_cone {flop} {
  set cone {}
  set storage {}
  set pending [list [[$flop findITerm D] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        if {[string match u_beam_rf/* [plain_name [$inst getName]]]} {
          lappend storage $inst
        }
        continue
      }
      lappend cone $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [list $cone $storage]
}

set slice_cells [dict create]
set cone_owner [dict create]
foreach flop $operand_cells {
  if {![regexp {operand_[ac]_q\[([0-9]+)\]} [plain_name [$flop getName]] -> bit]} {
    fail "no bit index in [$flop getName]"
  }
  lassign [operand_cone $flop] cone storage
  dict lappend slice_cells $bit $flop {*}$storage
  foreach inst $cone {
    dict lappend cone_owner [$inst getName] $bit
  }
}
foreach {name bits} $cone_owner {
  set bits [lsort -unique $bits]
  if {[llength $bits] == 1} {
    dict lappend slice_cells [lindex $bits 0] [[ord::get_db_block] findInst $name]
  }
}

set slice_width [snap [expr {$rf_width / $rf_slice_columns}] $site_width]
set slice_height [snap [expr {$rf_height / (32 / $rf_slice_columns)}] $row_height]
foreach bit [lsort -integer [dict keys $slice_cells]] {
  set cells [lsort -unique [dict get $slice_cells $bit]]
  set column [expr {$bit % $rf_slice_columns}]
  set row [expr {$bit / $rf_slice_columns}]
  set llx [expr {$rf_llx + $column * $slice_width}]
  set lly [expr {$rf_lly + $row * $slice_height}]
  fence slice$bit $cells $llx $lly [expr {$llx + $slice_width}] [expr {$lly + $slice_height}]
}
if {[dict size $slice_cells] != 32} {
  fail "[dict size $slice_cells] register file slices found, 32 expected"
}
pad_register_file

foreach {pattern half} $lane_patterns {
  set cells [lmap inst [find_instances $pattern] {expr {[$inst getGroup] eq "NULL" ? $inst : [continue]}}]
  if {[llength $cells] == 0} {
    fail "no lane cells match $pattern"
  }
  set lly [expr {$half eq "north" ? $rf_middle : $rf_lly}]
  set ury [expr {$half eq "north" ? $rf_ury : $rf_middle}]
  set width [snap [expr {[instances_area $cells] / $lane_density / ($ury - $lly)}] $site_width]
  fence [lindex [split $pattern /] 0] $cells $rf_urx $lly [expr {$rf_urx + $width}] $ury
}

# PINS
# Every grade takes the frozen pin placement. Without one, clock pins straddle
# the middle of the south edge and the other groups keep to their edges, the
# report stream above the macro band.
if {$pin_placement ne ""} {
  source $pin_placement
} else {
  set middle [expr {$die_urx / 2}]
  set offset [expr {-[llength $clock_pins] / 2.0 + 0.5}]
  foreach clock $clock_pins {
    set x [expr {$middle + $offset * $clock_pin_pitch}]
    place_pin -pin_name $clock -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    set offset [expr {$offset + 1}]
  }
  set west_start [expr {$band_top + $macro_halo + 2}]
  set south_start [expr {$band_right + $macro_halo + 2}]
  foreach {edge patterns} $pin_groups {
    set ports {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend ports [get_name $port]
      }
    }
    switch $edge {
      west  { set region "left:$west_start-$die_ury" }
      east  { set region "right:*" }
      south { set region "bottom:$south_start-$die_urx" }
    }
    set_io_pin_constraint -pin_names $ports -region $region
  }
  foreach bus $pin_order_buses {
    set bits [lsort -integer [lmap port [get_ports $bus\[*\]] {regsub {.*\[(\d+)\]$} [get_name $port] {\1}}]]
    set_io_pin_constraint -group -order -pin_names [lmap bit $bits {string cat $bus \[ $bit \]}]
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps are the block's supply pins; M8 and M9 are left to the SoC grid.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand too close for the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# The macros' supply pins are M4 bars across their width, reached from the
# M5 straps that cross them.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
  -pitch [dict get $strap_m5 pitch] -offset [dict get $strap_m5 offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

# FIGURES
set core_area [expr {$core_width * $core_height}]
set utilization [expr {[cell_area] / $core_area}]
puts "core [format {%.3f x %.3f} $core_width $core_height] um, aspect [format %.3f [expr {$core_width / $core_height}]], utilization [format %.1f [expr {100 * $utilization}]]%"
file mkdir $build_dir/reports
set channel [open $build_dir/reports/floorplan.rpt w]
puts $channel "core_width_um $core_width"
puts $channel "core_height_um $core_height"
puts $channel "cell_and_macro_area_um2 [format %.1f [cell_area]]"
puts $channel "utilization_pct [format %.2f [expr {100 * $utilization}]]"
puts $channel "band_top_um $band_top"
puts $channel "band_right_um $band_right"
puts $channel "rf_region_um [list $rf_llx $rf_lly [expr {$rf_llx + $rf_width}] [expr {$rf_lly + $rf_height}]]"
close $channel

save_stage floorplan
