# PIN ORDER
proc pattern_rank {patterns name} {
  set rank 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return $rank
    }
    incr rank
  }
  return -1
}

proc pin_group {base} {
  global pin_groups
  foreach {group patterns} $pin_groups {
    if {[pattern_rank $patterns $base] >= 0} {
      return $group
    }
  }
  return {}
}

set block [ord::get_db_block]
set port_names {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend port_names [$bterm getName]
}

set ordered {}
foreach {group patterns} $pin_groups {
  set members {}
  foreach name $port_names {
    regsub {\[[0-9]+\]$} $name {} base
    set rank [pattern_rank $patterns $base]
    if {$rank >= 0 && [pin_group $base] eq $group} {
      lappend members [list $rank $name]
    }
  }
  foreach member [lsort -index 0 -integer [lsort -dictionary -index 1 $members]] {
    lappend ordered [lindex $member 1]
  }
}
if {[llength $ordered] != [llength $port_names]} {
  error "[expr {[llength $port_names] - [llength $ordered]}] ports are in no pin group"
}

# PIN SLOTS
# Every fourth M4 track and every third M6 track, both on a 0.192 um step, merged south to north.
set slots {}
set step_tracks {M4 4 M6 3}
foreach {layer_name every} $step_tracks {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set ys [$grid getGridY]
  for {set i 0} {$i < [llength $ys]} {incr i $every} {
    set y [ord::dbu_to_microns [lindex $ys $i]]
    if {$y >= $pin_margin && $y <= [lindex $die_size 1] - $pin_margin} {
      lappend slots [list $y $layer_name]
    }
  }
}
set slots [lsort -real -index 0 $slots]
if {[llength $slots] < [llength $ordered]} {
  error "[llength $ordered] ports for [llength $slots] pin slots"
}

# PLACE
set pin_x [lindex $die_size 0]
set last [expr {[llength $ordered] - 1}]
set spare [expr {[llength $slots] - 1}]
for {set i 0} {$i <= $last} {incr i} {
  set slot [lindex $slots [expr {$last > 0 ? round(double($i) * $spare / $last) : 0}]]
  lassign $slot y layer_name
  place_pin -pin_name [lindex $ordered $i] -layer $layer_name -location [list $pin_x $y] \
    -force_to_die_boundary
}
puts "pins: [llength $ordered] on the east edge"
