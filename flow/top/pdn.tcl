# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5 and M6 serve the spine and channels only, as the banks own those layers.
# M7 runs over the whole die, and M8 and M9 carry power alone, so they are
# wide. With the platform's M5 and M7 pitches (5.4 and 10.8 um) and 1.6 um
# M8 and M9 straps, the spine's own cells dropped 4.9% from the bumps at the
# default activity; this grid gives 1.6%.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.0
# The deck allows M9 no wider than 2 um, so each rail's strap under a bump
# column is a bundle of four 1.8 um straps, 13.8 um across, which the 16 um
# pad covers. The router's grid builder drops a strap closer than about its
# own width plus 0.2 um to the next, so they stand 2.2 um apart.
set m9_width 1.8
set m9_step 4.0
foreach net_name {VDD VSS} bundle_x [list [expr {$bump_pitch * 3.0 / 4.0}] [expr {$bump_pitch / 4.0}]] {
  foreach strap {-1.5 -0.5 0.5 1.5} {
    add_pdn_stripe -grid core -layer M9 -nets $net_name -width $m9_width -pitch $bump_pitch \
      -offset [expr {$bundle_x + $strap * $m9_step}]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the stacked vias at the deck's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
# The banks' supply pins are their M6 straps, reached from the M7 straps above.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $bank_master \
  -halo [concat $bank_halo $bank_halo]
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

pdngen

# The top has no supply ports, since the bumps below feed it.
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning -dont_require_terminals \
    -error_file $reports_dir/grid_$net_name.rpt
}

# BUMPS
# Each rail has a bump every 50 um on its own M9 straps, staggered against the other rail.
# A bump is given as points along the strap under its pad, and a pad that
# overhangs the strap's end keeps only its points on the strap.
set strap_x {VDD {} VSS {}}
set strap_ends {}
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        set x [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
        dict lappend strap_x $net_name $x
        dict set strap_ends $net_name $x [list [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
      }
    }
  }
}
set sources [open $build_dir/power_sources.toml w]
puts $sources "\[power\]"
set die_top [lindex $die_size 1]
foreach net_name {VDD VSS} first_y [list [expr {$bump_pitch / 2.0}] $bump_pitch] {
  set points {}
  foreach x [lsort -real -unique [dict get $strap_x $net_name]] {
    lassign [dict get $strap_ends $net_name $x] strap_bottom strap_top
    for {set y $first_y} {$y + $bump_pad / 2.0 <= $die_top} {set y [expr {$y + $bump_pitch}]} {
      for {set offset [expr {-$bump_pad / 2.0}]} {$offset <= $bump_pad / 2.0} {set offset [expr {$offset + 4.0}]} {
        set point_y [expr {$y + $offset}]
        if {$point_y >= $strap_bottom && $point_y <= $strap_top} {
          lappend points [format {["M9", %.3f, %.3f]} $x $point_y]
        }
      }
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "power: [llength $points] source points on $net_name"
  set volts [expr {$net_name eq "VDD" ? 0.63 : 0.0}]
  set vsrc [open $build_dir/bumps_$net_name.vsrc w]
  foreach point $points {
    regexp {"M9", ([0-9.]+), ([0-9.]+)} $point -> x y
    puts $vsrc "$x, $y, 1.0, $volts"
  }
  close $vsrc
}
close $sources
