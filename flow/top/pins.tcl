# PIN WINDOWS
set block [ord::get_db_block]
set centre [expr {[lindex $die_size 0] / 2.0}]
set edges {south bottom north top}
foreach {side window} $pin_windows {
  set span [lindex $window 0]
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name {} base
    foreach pattern [lrange $window 1 end] {
      if {[string match $pattern $base]} {
        lappend names $name
        break
      }
    }
  }
  set low [format %.3f [expr {$centre - $span / 2.0}]]
  set high [format %.3f [expr {$centre + $span / 2.0}]]
  set_io_pin_constraint -pin_names $names -region [dict get $edges $side]:$low-$high
  puts "[llength $names] pins on the $side edge between $low and $high um"
}

place_pins -hor_layers {M4 M6} -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks
