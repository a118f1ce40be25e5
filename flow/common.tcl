# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set flow_dir [file normalize [file dirname [info script]]]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
source $flow_dir/hooks.tcl

# BUILD FOLDERS
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set reports_dir $build_dir/reports
file mkdir $reports_dir

# CONSTRAINTS
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.sdc"}]

# SRAM MACROS
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x28}

proc read_physical {{blocks {}}} {
  global platform_dir sram_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach lef $blocks {
    read_lef $lef
  }
}

# Placement times the slow corner alone. The clock tree and routing stages add
# the fast corner for hold, and each view of the bank is written in a session of
# its own corner. A block is given by its views' path without the corner.
proc read_timing {{blocks {}} {corners slow}} {
  global lib_dir sram_masters
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    set libs {}
    foreach vt {RVT LVT SLVT} {
      lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
      lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
      lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
      lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
      lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach master $sram_masters {
      lappend libs $lib_dir/$master.lib
    }
    foreach block $blocks {
      lappend libs ${block}_$corner.lib
    }
    foreach lib $libs {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

proc find_instances {master_name} {
  set by_name {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set by_name [$inst getName] $inst
    }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend found [dict get $by_name $name]
  }
  return $found
}

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Opens a saved stage for timing and repair. Behind the tree, port budgets count
# from the mean clock arrival at the registers, so the constraints are read with
# clock_tree_built set.
proc open_stage {stage blocks corners {tree_built 0}} {
  global build_dir platform_dir sdc_file power_layer_resistance signal_layers clock_layers
  read_db $build_dir/$stage.odb
  read_timing $blocks $corners
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc_file
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $power_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Extracts the routed wires for the timer. Without the router's own hand-over
# the parasitics pass through a SPEF file.
proc extract_for_timing {spef_file} {
  global platform_dir
  if {![run_hook timing_extraction "parasitics read back from $spef_file"]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
  }
}
