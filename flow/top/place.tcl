set design cmt_top
source [file dirname [info script]]/../common.tcl
source $flow_dir/top/settings.tcl

set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/cmt_bank/views"}]
set blocks [list $bank_views/cmt_bank]
# Each row's station is held to a band of the spine level with its banks'
# request pins, so that its registered drive of the pins crosses only the spine.
# Left free, the placer pulls it south toward the ingress that feeds it. The
# band is kept narrow because a region closes its rows to every other cell.
set station_band_margin 6.0
proc place_regions {} {
  global bank_master station_band_margin
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $station_band_margin]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
  }
  set row 0
  foreach y [lsort -integer [dict keys $rows]] {
    set west_edge {}
    set east_edge {}
    set pin_low {}
    set pin_high {}
    foreach inst [dict get $rows $y] {
      set box [$inst getBBox]
      if {$west_edge eq {} || [$box xMax] < $west_edge} {
        set west_edge [$box xMax]
      }
      if {$east_edge eq {} || [$box xMin] > $east_edge} {
        set east_edge [$box xMin]
      }
      foreach iterm [$inst getITerms] {
        if {![string match req_* [[$iterm getMTerm] getName]]} {
          continue
        }
        set pin [$iterm getBBox]
        if {$pin_low eq {} || [$pin yMin] < $pin_low} {
          set pin_low [$pin yMin]
        }
        if {$pin_high eq {} || [$pin yMax] > $pin_high} {
          set pin_high [$pin yMax]
        }
      }
    }
    set region [odb::dbRegion_create $block station_$row]
    odb::dbBox_create $region $west_edge [expr {$pin_low - $margin}] $east_edge [expr {$pin_high + $margin}]
    set group [odb::dbGroup_create $region station_$row]
    set members 0
    # Names keep the netlist's escaped brackets.
    foreach inst [$block getInsts] {
      if {[string first "g_station\\\[$row\\\].u_station." [$inst getName]] == 0} {
        $group addInst $inst
        incr members
      }
    }
    set band [format %.1f [ord::dbu_to_microns [expr {$pin_high - $pin_low + 2 * $margin}]]]
    puts "station $row: $members cells held to a $band um band of the spine beside row $row"
    incr row
  }
}

proc release_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

source $flow_dir/place.tcl
