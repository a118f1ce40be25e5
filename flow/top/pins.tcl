# PIN WINDOWS
set block [ord::get_db_block]
set centre [expr {[lindex $die_size 0] / 2.0}]
set edges {south bottom north top}
foreach {side window} $pin_windows {
  set span [lindex $window 0]
  set groups {}
  set total 0
  foreach patterns [lrange $window 1 end] {
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      regsub {\[[0-9]+\]$} $name {} base
      foreach pattern $patterns {
        if {[string match $pattern $base]} {
          lappend names $name
          break
        }
      }
    }
    lappend groups $names
    incr total [llength $names]
  }
  set low [expr {$centre - $span / 2.0}]
  foreach names $groups {
    set high [expr {$low + $span * [llength $names] / $total}]
    set_io_pin_constraint -pin_names $names -region [dict get $edges $side]:[format %.3f $low]-[format %.3f $high]
    puts "[llength $names] pins on the $side edge between [format %.1f $low] and [format %.1f $high] um"
    set low $high
  }
}

place_pins -hor_layers {M4 M6} -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks
