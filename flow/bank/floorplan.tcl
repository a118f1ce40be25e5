set design cmt_bank
source [file dirname [info script]]/../common.tcl
source $flow_dir/bank/settings.tcl

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/$design.v"}]
read_physical
read_timing
read_verilog $netlist
link_design $design

# OUTLINE
source $flow_dir/scan.tcl
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set scan_master [scan_flop_master [$master getName]]
  if {$scan_master ne {}} {
    set master [[ord::get_db] findMaster $scan_master]
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set area [expr {$area + $width * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_side [expr {sqrt($area * $repair_growth * 100.0 / $utilization_target)}]
set core_side [expr {ceil($core_side / $outline_grid - 1e-6) * $outline_grid}]
set die_width [format %.3f [expr {$core_side + 2 * $core_margin}]]
set die_height $die_width
set die_size [list $die_width $die_height]
puts "outline: [format %.1f $area] um2 of cells and macros, die [format %.2f $die_width] um square"
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# DATA MACROS
# The four data macros stand on the south core edge in a row, pins east, one
# channel apart.
set data_macros [find_instances fakeram_256x128]
if {[llength $data_macros] != 4} {
  error "expected 4 data macros, found [llength $data_macros]"
}
# Macro origins keep to the M4 pitch, so that every macro pin lies on a track.
set pin_pitch 0.048
set data_y [expr {ceil($core_margin / $pin_pitch - 1e-6) * $pin_pitch}]
set x $core_margin
foreach inst $data_macros {
  place_macro -macro_name [$inst getName] -location [list $x $data_y] \
    -orientation $macro_orientation
  set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + $macro_channel}]
}
set data_top [expr {$data_y + [ord::dbu_to_microns [[[lindex $data_macros 0] getMaster] getHeight]]}]

# NORTH MACROS
# Check, table and tag macros hang from the north core edge, west to east in
# that order, above the decoder band.
set columns [list \
  [find_instances fakeram_256x64] \
  [find_instances fakeram7_128x64] \
  [find_instances fakeram7_64x28]]
set x $core_margin
set north_top [expr {floor($core_top / $pin_pitch + 1e-6) * $pin_pitch}]
set north_bottom $north_top
foreach column $columns {
  set y $north_top
  set column_width 0
  foreach inst $column {
    set master [$inst getMaster]
    if {$y < $north_top} {
      set y [expr {$y - $macro_stack_gap}]
    }
    set y [expr {$y - [ord::dbu_to_microns [$master getHeight]]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation $macro_orientation
    set column_width [expr {max($column_width, [ord::dbu_to_microns [$master getWidth]])}]
  }
  set north_bottom [expr {min($north_bottom, $y)}]
  set x [expr {$x + $column_width + $macro_channel}]
}
if {$north_bottom - $data_top < $decoder_band} {
  error "decoder band is [expr {$north_bottom - $data_top}] um, under $decoder_band"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUTS
lassign $macro_halo halo_x halo_y
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max(0, [ord::dbu_to_microns [$box xMin]] - $halo_x)}] \
    [expr {max(0, [ord::dbu_to_microns [$box yMin]] - $halo_y)}] \
    [expr {min($die_width, [ord::dbu_to_microns [$box xMax]] + $halo_x)}] \
    [expr {min($die_height, [ord::dbu_to_microns [$box yMax]] + $halo_y)}]]
}

# The channels between the data macros are for their pin escapes only.
set x $core_margin
foreach inst [lrange $data_macros 0 end-1] {
  set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
  create_blockage -region [list $x $core_margin [expr {$x + $macro_channel}] [expr {$data_top + $halo_y}]]
  set x [expr {$x + $macro_channel}]
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# SCAN FLOPS
swap_scan_flops

source $flow_dir/bank/pins.tcl
source $flow_dir/bank/pdn.tcl

report_design_area
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
