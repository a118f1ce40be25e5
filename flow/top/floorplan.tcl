set design cmt_top
source [file dirname [info script]]/../common.tcl
source $flow_dir/top/settings.tcl

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/$design.v"}]
set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/cmt_bank/views"}]
read_physical [list $bank_views/cmt_bank.lef]
read_timing
read_verilog $netlist
link_design $design

# OUTLINE
# Bank origins stay on a 0.192 um step, so the banks' M4 and M6 pins fall on the top's tracks.
set banks [find_instances $bank_master]
if {[llength $banks] == 0} {
  error "no $bank_master instances"
}
set bank_master_cell [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master_cell getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master_cell getHeight]]
set rows [expr {([llength $banks] + 1) / 2}]
lassign $edge_margin edge_x edge_y
set row_pitch [expr {floor(($bank_height + $channel_limit) / 0.192) * 0.192}]
set die_width [expr {ceil((2 * ($edge_x + $bank_width) + $spine_width) / 0.054) * 0.054}]
set die_height [expr {ceil((2 * $edge_y + ($rows - 1) * $row_pitch + $bank_height) / 0.27) * 0.27}]
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]
set die_size [list $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# BANKS
# Even banks west, odd banks east and mirrored, row = index / 2 from the south.
set east_x [expr {$die_width - $edge_x - $bank_width}]
foreach inst $banks {
  if {![regexp {u_bank_([0-9]+)$} [$inst getName] -> index]} {
    error "bank instance [$inst getName] has no index"
  }
  set y [format %.3f [expr {$edge_y + ($index / 2) * $row_pitch}]]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $edge_x $y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] \
      -orientation $east_orientation -exact
  }
  $inst setPlacementStatus FIRM
}
puts "outline: die [format {%.2f x %.2f} $die_width $die_height] um, spine\
  [format %.2f [expr {$east_x - $edge_x - $bank_width}]] um, channels\
  [format %.2f [expr {$row_pitch - $bank_height}]] um"

# KEEP-OUTS
lassign $bank_halo halo_x halo_y
foreach inst $banks {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max(0, [ord::dbu_to_microns [$box xMin]] - $halo_x)}] \
    [expr {max(0, [ord::dbu_to_microns [$box yMin]] - $halo_y)}] \
    [expr {min($die_width, [ord::dbu_to_microns [$box xMax]] + $halo_x)}] \
    [expr {min($die_height, [ord::dbu_to_microns [$box yMax]] + $halo_y)}]]
}

# Cells stay within the spine. No net crosses a bank column, and cells left in
# the strips below, above and between the banks drew the spine's nets into the
# few tracks there, where the router took them far round. The blockages are
# soft, since the taps and row ends in those strips stay.
set spine_west [expr {$edge_x + $bank_width + $halo_x}]
set spine_east [expr {$east_x - $halo_x}]
create_blockage -soft -region [list 0 0 $spine_west $die_height]
create_blockage -soft -region [list $spine_east 0 $die_width $die_height]

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# SCAN FLOPS
source $flow_dir/scan.tcl
swap_scan_flops

source $flow_dir/top/pins.tcl
source $flow_dir/top/pdn.tcl

report_design_area
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
