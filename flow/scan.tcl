proc scan_flop_master {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return {}
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Synchronizer first stages stay plain flops, so that no shift path starts on them.
proc swap_scan_flops {} {
  global scan_skip
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  set skipped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set target [scan_flop_master [[$inst getMaster] getName]]
    if {$target eq {}} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $scan_skip {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      incr skipped
      continue
    }
    set scan_flop [replace_flop $inst [$db findMaster $target]]
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, $skipped synchronizer stages left plain"
  tie_gate_test_enables $scan_enable
}

# The scan flop has two more pins, so it is a new instance under the same name.
proc replace_flop {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }
  return $flop
}

# Synthesis ties the test enable of inferred clock gates low, so scan_en takes it
# over to open them in shift.
proc tie_gate_test_enables {scan_enable} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net ne "NULL" && ![tied_net $net]} {
      continue
    }
    $iterm connect $scan_enable
    incr count
  }
  puts "scan: $count clock gate test enables on scan_en"
}

proc tied_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] == 0 && [net_driver $net] eq {}}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Chains follow a snake through columns of the placed flops, cut into equal pieces.
proc stitch_scan_chains {} {
  global scan_domains scan_chain_limit scan_column_width
  set by_domain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $scan_domains $root]} {
      error "scan flop [$inst getName] is clocked from '$root', which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend by_domain $root [list $inst [expr {$x / [to_dbu $scan_column_width]}] $y]
  }
  foreach {clock chains} $scan_domains {
    if {![dict exists $by_domain $clock]} {
      error "no scan flops on $clock"
    }
    set flops [dict get $by_domain $clock]
    set count [llength $flops]
    set per_chain [expr {int(ceil(double($count) / [llength $chains]))}]
    if {$per_chain > $scan_chain_limit} {
      set needed [expr {int(ceil(double($count) / $scan_chain_limit))}]
      puts "WARNING: scan: $clock has $count flops, $per_chain a chain, over $scan_chain_limit; it needs $needed chains"
    }
    set ordered {}
    foreach flop [lsort -integer -index 2 $flops] {
      lassign $flop inst column y
      dict lappend ordered $column $flop
    }
    set snake {}
    foreach column [lsort -integer [dict keys $ordered]] {
      set members [dict get $ordered $column]
      if {$column % 2} {
        set members [lreverse $members]
      }
      set snake [concat $snake $members]
    }
    set first 0
    foreach chain $chains {
      set members [lrange $snake $first [expr {$first + $per_chain - 1}]]
      incr first $per_chain
      connect_chain $chain $members
    }
  }
}

proc connect_chain {index members} {
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $members {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_ties $old
  }
  $bterm connect $previous
  puts "scan: chain $index has [llength $members] flops"
}

proc remove_dead_ties {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $ties {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}
