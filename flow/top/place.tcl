set design cmt_top
source [file dirname [info script]]/../common.tcl
source $flow_dir/top/settings.tcl

set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/cmt_bank/views"}]
set blocks [list $bank_views/cmt_bank]

# PLACEMENT REGIONS
# Each ingress unit is held above its port's pins through both global
# placements. Left free, each moved up to the middle of the die, toward the
# stations that its dispatch bus feeds, and its port pins then had no cycle left
# to reach it. Each station is held beside its row through the first placement
# only: left free, it moved toward the ingress and the wire to the bank request
# pins took the cycle, and held through both, its band packed the cells under
# the spine's vertical buses. The dispatch bus between them is a
# register-to-register hop and takes the whole cycle instead.
proc hold_cells {name box members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "$name: [llength $members] cells held to [join [lmap value $box {format %.1f [ord::dbu_to_microns $value]}] { }]"
}

proc place_regions {} {
  global spine_width ingress_band station_band_margin bank_master synchronizer_box synchronizer_inset
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set half [ord::microns_to_dbu [expr {$spine_width / 2.0}]]

  # Each ingress unit, above its port's pins.
  set port_prefixes {rq_snd_ rq_rcv_ rq_cpl_ rq_key_}
  set height [ord::microns_to_dbu $ingress_band]
  foreach prefix $port_prefixes {
    set port [lsearch $port_prefixes $prefix]
    set low {}
    set high {}
    foreach bterm [$block getBTerms] {
      if {![string match $prefix* [$bterm getName]]} {
        continue
      }
      set pin [$bterm getBBox]
      if {$low eq {} || [$pin xMin] < $low} {
        set low [$pin xMin]
      }
      if {$high eq {} || [$pin xMax] > $high} {
        set high [$pin xMax]
      }
    }
    set members {}
    foreach inst [$block getInsts] {
      if {[string first "g_ingress\\\[$port\\\]." [$inst getName]] == 0} {
        lappend members $inst
      }
    }
    hold_cells ingress_$port [list $low [$die yMin] $high [expr {[$die yMin] + $height}]] $members
  }

  # The DMA port's reset synchronizer, in a small box at the middle of the DMA
  # pins just below their band, since it gates their handshakes. Left free, it
  # went south toward rst_core_n, and its gating wire ran the spine's length in
  # the cycle of the DMA outputs. The box is small, since a region keeps every
  # other cell out of it during placement, and a band of the spine's width
  # displaced the host arbiter.
  set low {}
  set high {}
  foreach bterm [$block getBTerms] {
    if {![string match dma_* [$bterm getName]]} {
      continue
    }
    set pin [$bterm getBBox]
    if {$low eq {} || [$pin xMin] < $low} {
      set low [$pin xMin]
    }
    if {$high eq {} || [$pin xMax] > $high} {
      set high [$pin xMax]
    }
  }
  set members {}
  foreach inst [$block getInsts] {
    if {[string first "u_host_reset_sync." [$inst getName]] == 0} {
      lappend members $inst
    }
  }
  set box_size [ord::microns_to_dbu $synchronizer_box]
  set x [expr {($low + $high) / 2}]
  set y [expr {[$die yMax] - [ord::microns_to_dbu $synchronizer_inset] - $box_size}]
  hold_cells host_reset [list [expr {$x - $box_size / 2}] $y [expr {$x + $box_size / 2}] [expr {$y + $box_size}]] $members

  # Each row's station, in a band of the spine level with its banks' request
  # pins, which its pin registers drive straight into the banks' SRAM addresses.
  set margin [ord::microns_to_dbu $station_band_margin]
  set rows {}
  foreach bank [find_instances $bank_master] {
    regexp {u_bank_(\d+)$} [$bank getName] -> index
    foreach iterm [$bank getITerms] {
      if {[string match req_* [[$iterm getMTerm] getName]]} {
        dict lappend rows [expr {$index / 2}] [[$iterm getBBox] yMin] [[$iterm getBBox] yMax]
      }
    }
  }
  dict for {row edges} $rows {
    set members {}
    foreach inst [$block getInsts] {
      if {[string first "g_station\\\[$row\\\]." [$inst getName]] == 0} {
        lappend members $inst
      }
    }
    set edges [lsort -integer $edges]
    hold_cells station_$row [list [expr {$centre - $half}] [expr {[lindex $edges 0] - $margin}] \
      [expr {$centre + $half}] [expr {[lindex $edges end] + $margin}]] $members
  }
}

# Regions whose names match the pattern are removed. Repair buffers join no
# group, and the legalizer would push those that land inside a region far out
# of it, so every region is gone before repair.
proc release_regions {{pattern *}} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    if {[string match $pattern [$region getName]]} {
      foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
      }
      odb::dbRegion_destroy $region
    }
  }
}

# The pins stay where the floorplan put them, so that the placer keeps its
# timing aim. Placed for wire length alone, the routed top missed by 169 ps.
set hold_pins 1

source $flow_dir/place.tcl
