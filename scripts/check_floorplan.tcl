# TARGETS
# Floorplan and scan targets of the specification, against which the placed
# design and the flow's settings are held. A chain of about 2,000 flops may run
# 10% over.
set targets {
  cmt_bank {
    utilization 63.0
    utilization_tolerance 5.0
    top_layer M6
    pin_layers {M4 M6}
    sram_orientation MY
    scan_chains 4
    scan_chain_limit 2200
  }
  cmt_top {
    top_layer M7
    power_layers {M8 M9}
    aspect {1.5 1.7}
    spine {80.0 130.0}
    channel_limit 10.0
    south_pins {rq_* cfg_* scan_* clk_core clk_cfg rst_core_n rst_cfg_n}
    north_pins {dma_*}
    pin_window 200.0
    east_orientation MY
    scan_chains 32
    scan_chain_limit 2200
  }
}

set level $::env(LEVEL)
set def_file $::env(DEF)
set repo [file normalize [file dirname [info script]]/..]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {![dict exists $targets $level]} {
  error "no targets for level '$level'"
}
set target [dict get $targets $level]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "ok: $message"
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x28} {
  read_lef $platform_dir/lef/$master.lef
}
if {$level eq "cmt_top"} {
  read_lef $::env(BANK_LEF)
}
read_def $def_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

if {$level eq "cmt_bank"} {
  source $repo/flow/bank/settings.tcl
} else {
  source $repo/flow/top/settings.tcl
}

# ROUTING LAYERS
set top_layer [lindex $signal_layers end]
if {$top_layer ne [dict get $target top_layer]} {
  fail "signal layers end at $top_layer, not [dict get $target top_layer]"
} else {
  pass "signal layers $signal_layers"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
# Signal wires are read from the DEF's NETS section, which holds no supply wiring.
set def [open $def_file]
set in_nets 0
set high_layers {}
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {(?:ROUTED|NEW) (M[0-9]+) } $line -> layer_name]} {
    if {[[$tech findLayer $layer_name] getRoutingLevel] > $top_level} {
      dict incr high_layers $layer_name
    }
  }
}
close $def
dict for {layer_name count} $high_layers {
  fail "$count signal wire segments on $layer_name"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
if {[dict exists $target power_layers] && $power_layers ne [dict get $target power_layers]} {
  fail "power layers are $power_layers, not [dict get $target power_layers]"
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI and QN to its scan_out
# port, across the repeaters that repair put on the way.
proc next_link {net out_term} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    if {[lsearch -exact [$net getBTerms] $out_term] >= 0} {
      return end
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set chained {}
set chains 0
foreach {clock indexes} $scan_domains {
  foreach index $indexes {
    incr chains
    set in_term [$block findBTerm "scan_in\[$index\]"]
    set out_term [$block findBTerm "scan_out\[$index\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      fail "chain $index has no scan_in or scan_out port"
      continue
    }
    set net [$in_term getNet]
    set length 0
    set last {}
    set link [next_link $net $out_term]
    while {$link ne {} && $link ne "end"} {
      if {[dict exists $chained [$link getName]]} {
        fail "chain $index runs into [$link getName] twice"
        break
      }
      dict set chained [$link getName] $index
      incr length
      set last $link
      set link [next_link [[$link findITerm QN] getNet] $out_term]
    }
    if {$link ne "end"} {
      fail "chain $index does not reach scan_out\[$index\] (broken after $length flops)"
      continue
    }
    if {$length == 0 || $length > [dict get $target scan_chain_limit]} {
      fail "chain $index has $length flops (limit [dict get $target scan_chain_limit])"
    }
    foreach pattern $scan_skip {
      if {$last ne {} && [string match $pattern [$last getName]]} {
        fail "chain $index ends on synchronizer stage [$last getName]"
      }
    }
    puts "chain $index ($clock): $length flops"
  }
}
if {$chains != [dict get $target scan_chains]} {
  fail "$chains chains in the settings, not [dict get $target scan_chains]"
}
set loose 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
  if {[string match DFFHQN* $master]} {
    set synchronizer 0
    foreach pattern $scan_skip {
      if {[string match $pattern [$inst getName]]} {
        set synchronizer 1
      }
    }
    if {!$synchronizer} {
      incr plain
    }
  }
}
if {$loose > 0} {
  fail "$loose scan flops are on no chain"
}
if {$plain > 0} {
  fail "$plain flops are not scan flops"
}
pass "[dict size $chained] flops on $chains chains"

# BANK FLOORPLAN
if {$level eq "cmt_bank"} {
  set cell_area 0.0
  set macro_area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$inst isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set wanted [dict get $target utilization]
  if {abs($utilization - $wanted) > [dict get $target utilization_tolerance]} {
    fail "utilization [format %.1f $utilization]%, target $wanted%"
  } else {
    pass "utilization [format %.1f $utilization]%"
  }
  if {$utilization_target != $wanted} {
    fail "settings aim at $utilization_target%, not $wanted%"
  }

  # Macros and keep-outs
  set expected {fakeram_256x128 4 fakeram_256x64 1 fakeram7_128x64 2 fakeram7_64x28 4}
  set found {}
  foreach inst $macros {
    dict incr found [[$inst getMaster] getName]
    if {[$inst getOrient] ne [dict get $target sram_orientation]} {
      fail "[$inst getName] is [$inst getOrient], pins must face east"
    }
  }
  dict for {master count} $expected {
    if {![dict exists $found $master] || [dict get $found $master] != $count} {
      fail "expected $count $master"
    }
  }
  lassign $macro_halo halo_x halo_y
  if {$halo_x <= 0 || $halo_y <= 0} {
    fail "macro keep-out $macro_halo"
  }
  set data_top 0
  set data_rows {}
  set north_bottom [microns [$die yMax]]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set data_top [expr {max($data_top, [microns [$box yMax]])}]
      lappend data_rows [$box yMin]
    } else {
      set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
    }
  }
  if {[llength [lsort -unique $data_rows]] != 1} {
    fail "data macros are not in one row"
  }
  if {$north_bottom - $data_top < $decoder_band || $decoder_band < 10.0} {
    fail "decoder band [format %.2f [expr {$north_bottom - $data_top}]] um"
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$cell xMax] > [$box xMin] - [ord::microns_to_dbu $halo_x]
          && [$cell xMin] < [$box xMax] + [ord::microns_to_dbu $halo_x]
          && [$cell yMax] > [$box yMin] - [ord::microns_to_dbu $halo_y]
          && [$cell yMin] < [$box yMax] + [ord::microns_to_dbu $halo_y]} {
        incr intruders
        if {$intruders <= 5} {
          fail "[$inst getName] is inside the keep-out of [$macro getName]"
        }
      }
    }
  }
  if {$intruders == 0} {
    pass "no cell inside a macro keep-out"
  }

  # Pins: east edge, in group order from south to north
  set edge_x [$die xMax]
  set group_span {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      fail "port $name has no pin"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[$box xMax] != $edge_x} {
      fail "pin $name is off the east edge"
    }
    if {[[$box getTechLayer] getName] ni [dict get $target pin_layers]} {
      fail "pin $name is on [[$box getTechLayer] getName]"
    }
    regsub {\[[0-9]+\]$} $name {} base
    set owner {}
    foreach {group patterns} $pin_groups {
      foreach pattern $patterns {
        if {$owner eq {} && [string match $pattern $base]} {
          set owner $group
        }
      }
    }
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {![dict exists $group_span $owner]} {
      dict set group_span $owner [list $y $y]
    }
    lassign [dict get $group_span $owner] low high
    dict set group_span $owner [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
  }
  set previous {}
  foreach {group patterns} $pin_groups {
    if {![dict exists $group_span $group]} {
      fail "no pins in group $group"
      continue
    }
    if {$previous ne {} && [lindex [dict get $group_span $group] 0] <= [lindex [dict get $group_span $previous] 1]} {
      fail "pin group $group is not north of $previous"
    }
    set previous $group
  }
  pass "pin groups [dict keys $group_span]"
}

# TOP FLOORPLAN
if {$level eq "cmt_top"} {
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  lassign [dict get $target aspect] low high
  if {$height / $width < $low || $height / $width > $high} {
    fail "die [format {%.1f x %.1f} $width $height] has aspect [format %.2f [expr {$height / $width}]]"
  }

  # Banks
  set rows {}
  set west_edge 0
  set east_edge $width
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} {
      continue
    }
    if {![regexp {u_bank_([0-9]+)$} [$inst getName] -> index]} {
      fail "bank [$inst getName] has no index"
      continue
    }
    set box [$inst getBBox]
    set row [expr {$index / 2}]
    if {$index % 2} {
      set orient [dict get $target east_orientation]
      set east_edge [expr {min($east_edge, [microns [$box xMin]])}]
      if {[microns [$box xMin]] < $width / 2.0} {
        fail "odd bank $index is not in the east column"
      }
    } else {
      set orient R0
      set west_edge [expr {max($west_edge, [microns [$box xMax]])}]
      if {[microns [$box xMax]] > $width / 2.0} {
        fail "even bank $index is not in the west column"
      }
    }
    if {[$inst getOrient] ne $orient} {
      fail "bank $index is [$inst getOrient], not $orient"
    }
    dict lappend rows $row [list [microns [$box yMin]] [microns [$box yMax]]]
  }
  set spine [expr {$east_edge - $west_edge}]
  lassign [dict get $target spine] low high
  if {$spine < $low || $spine > $high} {
    fail "spine [format %.1f $spine] um"
  }
  set previous_top {}
  foreach row [lsort -integer [dict keys $rows]] {
    set spans [dict get $rows $row]
    if {[llength $spans] != 2 || [lindex $spans 0] ne [lindex $spans 1]} {
      fail "row $row does not hold a pair of banks side by side"
    }
    lassign [lindex $spans 0] bottom top
    if {$previous_top ne {}} {
      set channel [expr {$bottom - $previous_top}]
      if {$channel < 0 || $channel > [dict get $target channel_limit]} {
        fail "channel below row $row is [format %.2f $channel] um"
      }
    }
    set previous_top $top
  }
  pass "[dict size $rows] bank rows, spine [format %.1f $spine] um"

  # Pins: south and north edge centre
  set centre [expr {$width / 2.0}]
  set half [expr {[dict get $target pin_window] / 2.0}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name {} base
    set side {}
    foreach {edge patterns} [list south [dict get $target south_pins] north [dict get $target north_pins]] {
      foreach pattern $patterns {
        if {$side eq {} && [string match $pattern $base]} {
          set side $edge
        }
      }
    }
    if {$side eq {}} {
      fail "port $name belongs to no edge"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set on_edge [expr {$side eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
    if {!$on_edge || abs($x - $centre) > $half} {
      fail "pin $name is not at the $side edge centre"
    }
  }
  pass "pins at the south and north edge centres"

  # Bank pin order
  set bank_cell [[ord::get_db] findMaster $bank_master]
  set lef_order {}
  foreach mterm [$bank_cell getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box xMax] != [$bank_cell getWidth]} {
      fail "abstract pin [$mterm getName] is off the east edge of $bank_master"
    }
    lappend lef_order [list [$mterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set lef_order [lsort -integer -index 1 [lsort -index 0 $lef_order]]
  set lef_names [lmap pin $lef_order {lindex $pin 0}]

  # Each bank's signal pins from the south, which must keep the abstract's
  # order and touch the bank's edge that faces the spine.
  proc check_bank_pins {view banks} {
    global lef_names
    set checked 0
    foreach inst $banks {
      regexp {u_bank_([0-9]+)$} [$inst getName] -> index
      set outline [$inst getBBox]
      set order {}
      set away 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set box [$iterm getBBox]
        if {$index % 2 ? [$box xMin] != [$outline xMin] : [$box xMax] != [$outline xMax]} {
          incr away
        }
        lappend order [list [[$iterm getMTerm] getName] [expr {([$box yMin] + [$box yMax]) / 2 - [$outline yMin]}]]
      }
      set names [lmap pin [lsort -integer -index 1 [lsort -index 0 $order]] {lindex $pin 0}]
      set orient [$inst getOrient]
      if {$away > 0} {
        fail "$view: $away pins of bank $index ($orient) do not face the spine"
      }
      if {$names ne $lef_names} {
        set position 0
        while {[lindex $names $position] eq [lindex $lef_names $position]} {
          incr position
        }
        fail "$view: bank $index ($orient) has [lindex $names $position] as pin [expr {$position + 1}] from the south, the abstract [lindex $lef_names $position]"
      } elseif {$away == 0} {
        incr checked
      }
    }
    if {$checked == [llength $banks]} {
      pass "$view: $checked banks keep the abstract's order of [llength $lef_names] pins from the south"
    }
  }

  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master && [regexp {u_bank_[0-9]+$} [$inst getName]]} {
      lappend banks $inst
    }
  }
  check_bank_pins "placed top" $banks

  # The final DEF holds every route of the top and is not read whole. The
  # banks' placements are taken from its COMPONENTS section and set on the
  # placed top's instances, which are never written back. They must be made
  # PLACED first, because the database refuses to turn a FIXED instance.
  if {![info exists ::env(FINAL_DEF)]} {
    fail "no final DEF of cmt_top given (FINAL_DEF)"
  } elseif {[catch {open $::env(FINAL_DEF)} final]} {
    fail "cannot read $::env(FINAL_DEF)"
  } else {
    set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
    set declared -1
    set entries 0
    set final_banks {}
    set entry {}
    set units {}
    while {[gets $final line] >= 0} {
      if {$declared < 0} {
        regexp {^UNITS DISTANCE MICRONS ([0-9]+) ;} $line -> units
        regexp {^COMPONENTS ([0-9]+) ;} $line -> declared
        continue
      }
      if {[regexp {^END COMPONENTS} $line]} {
        break
      }
      append entry " " [string trim $line]
      if {![string match {*;} $entry]} {
        continue
      }
      incr entries
      if {[regexp "^ - (\\S+) $bank_master " $entry -> name]} {
        if {![regexp {\+ (?:FIXED|PLACED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+) } $entry -> x y orient]
            || ![dict exists $def_orients $orient]} {
          fail "$::env(FINAL_DEF): placement of $name not understood"
        } else {
          dict set final_banks $name [list $x $y [dict get $def_orients $orient]]
        }
      }
      set entry {}
    }
    close $final
    if {$declared < 0 || $entries != $declared} {
      fail "$::env(FINAL_DEF): COMPONENTS declares $declared entries, $entries read"
    }
    if {$units ne [[ord::get_db_tech] getDbUnitsPerMicron]} {
      fail "$::env(FINAL_DEF): DEF units '$units' differ from the database's"
    }
    set placed_names [lsort [lmap inst $banks {$inst getName}]]
    if {[lsort [dict keys $final_banks]] ne $placed_names} {
      fail "$::env(FINAL_DEF): banks [lsort [dict keys $final_banks]], not $placed_names"
    } else {
      dict for {name placement} $final_banks {
        lassign $placement x y orient
        set inst [$block findInst $name]
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $x $y
      }
      check_bank_pins "final top" $banks
    }
  }
}

if {$failures > 0} {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
puts "check_floorplan $level: passed"
