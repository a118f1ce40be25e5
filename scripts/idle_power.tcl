# INPUTS
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set bank_netlist [setting POWER_BANK_NETLIST]
set top_netlist [setting POWER_TOP_NETLIST]
set bank_spef [setting POWER_BANK_SPEF]
set top_spef [setting POWER_TOP_SPEF]
set full_activity [setting POWER_FULL_ACTIVITY]
set idle_activity [setting POWER_IDLE_ACTIVITY]
set sdc_file [setting POWER_SDC constraints/cmt_top_func.sdc]
set report_dir [setting POWER_REPORTS]
set limit_percent [setting POWER_LIMIT_PERCENT 15]
# A register that the dump misses takes an activity propagated from its data
# input, which is a guess and not a measurement. At 99% about 1,100 registers can
# be missed, and even at full-load activity they move the ratio by about half a
# point (0.58 uW each at full load, against 138 mW).
set min_annotated [setting POWER_MIN_ANNOTATED 0.99]
set_thread_count [setting THREADS 4]

foreach file [list $bank_netlist $top_netlist $bank_spef $top_spef $full_activity $idle_activity $sdc_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $report_dir

# STAGES
# Only a netlist from the clock tree stage on holds the clock buffers.
proc stage_of {netlist} {
  if {![regexp {([0-9]_[a-z]+)\.v$} [file tail $netlist] -> stage]} {
    fail "$netlist is not named after a layout stage"
  }
  return $stage
}

set stage_notes {}
foreach {level netlist} [list cmt_bank $bank_netlist cmt_top $top_netlist] {
  set stage [stage_of $netlist]
  if {$stage eq "3_place"} {
    set note "$level: $stage, placed, so no clock tree: its clock buffers are missing from both figures"
  } else {
    set note "$level: $stage, with clock tree"
  }
  lappend stage_notes $note
  puts "stage $note"
}

# LIBRARIES
# Typical corner, every Vt flavour the layout may use, and the SRAM macros.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "expected one typical $group $vt library in $lib_dir, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN
read_verilog $bank_netlist
read_verilog $top_netlist
link_design cmt_top
set banks [get_cells -filter "ref_name == cmt_bank"]
if {[llength $banks] != 8} {
  fail "cmt_top holds [llength $banks] cmt_bank instances, not 8"
}
read_sdc $sdc_file

# IDEAL CLOCK NETS
# Before the clock tree a clock port drives every sink directly, and no cell
# carries that net's power. Its pin load alone, at the low end and switched every
# cycle at the typical 0.7 V, gives a floor for the missing part in both figures.
set typical_supply 0.7
set ideal_clock_power 0.0
set ideal_clock_notes {}
if {[stage_of $top_netlist] eq "3_place"} {
  foreach clock {clk_core clk_cfg} {
    report_net $clock > $report_dir/net_$clock.txt
    set handle [open $report_dir/net_$clock.txt]
    set text [read $handle]
    close $handle
    if {![regexp {Pin capacitance: ([0-9.]+)-([0-9.]+)} $text -> low_ff high_ff]
        || ![regexp {Number of loads: ([0-9]+)} $text -> loads]} {
      fail "no pin load of $clock in $report_dir/net_$clock.txt"
    }
    set period_ps [get_property [get_clocks $clock] period]
    set power [expr {$low_ff * 1e-15 * $typical_supply ** 2 / ($period_ps * 1e-12)}]
    set ideal_clock_power [expr {$ideal_clock_power + $power}]
    lappend ideal_clock_notes [format "cmt_top %s drives %d pins (%.0f-%.0f fF) from its port: at least %.2f mW in neither figure" \
      $clock $loads $low_ff $high_ff [expr {1e3 * $power}]]
  }
}

# REGISTERS
set register_pins {}
foreach register [all_registers -cells] {
  foreach pin [get_pins -quiet -of_objects $register -filter "direction == output"] {
    if {[get_property $pin lib_pin_name] in {Q QN}} {
      lappend register_pins $pin
    }
  }
}
set register_count [llength $register_pins]
if {$register_count == 0} {
  fail "no register outputs found in the linked design"
}

# POWER
proc read_figures {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set number {[-+0-9.eE]+}
  set figures {}
  foreach group {Sequential Combinational Clock Macro Pad} {
    if {![regexp -line "^$group\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s" $text -> \
          internal switching leakage total] || ![string is double -strict $total]} {
      fail "no $group total in $file"
    }
    dict set figures $group $total
  }
  return $figures
}

# Activity read from a file stays on its pins until removed, so each reading starts
# from a design with none, or pins the second file misses would keep the first's.
set leaf_outputs [get_pins -hierarchical -filter "direction == output && is_hierarchical == false"]

proc measure {name activity wiring} {
  global register_pins register_count min_annotated report_dir leaf_outputs
  unset_power_activity -pins $leaf_outputs -input_ports [all_inputs]
  if {[catch {read_saif -scope cmt_top $activity} message]} {
    fail "cannot read $activity: $message"
  }
  set annotated 0
  foreach pin $register_pins {
    if {[lindex [get_property $pin activity] 2] eq "saif"} {
      incr annotated
    }
  }
  set share [expr {double($annotated) / $register_count}]
  puts [format "%s, %s: %d of %d register outputs annotated (%.2f%%)" $name $wiring $annotated $register_count \
    [expr {100 * $share}]]
  if {$share < $min_annotated} {
    fail [format "%s activity annotates %.2f%% of the register outputs, below %.0f%%" \
      $name [expr {100 * $share}] [expr {100 * $min_annotated}]]
  }
  report_power -digits 4 > $report_dir/power_${name}_$wiring.txt
  set figures [read_figures $report_dir/power_${name}_$wiring.txt]
  set cells [expr {[dict get $figures Sequential] + [dict get $figures Combinational] \
    + [dict get $figures Clock] + [dict get $figures Pad]}]
  if {!($cells > 0)} {
    fail "$name standard-cell power $wiring is $cells"
  }
  dict set figures cells $cells
  dict set figures annotated $share
  return $figures
}

# CROSS-CHECK WITHOUT WIRES
set full_bare [measure full_load $full_activity no_wires]
set idle_bare [measure idle $idle_activity no_wires]

# PARASITICS
# The kit's extraction rules hold a single model, so each level's final SPEF
# serves the typical corner as well.
if {[catch {read_spef $top_spef} message]} {
  fail "cannot read $top_spef: $message"
}
foreach bank $banks {
  if {[catch {read_spef -path [get_full_name $bank] $bank_spef} message]} {
    fail "cannot read $bank_spef for [get_full_name $bank]: $message"
  }
}

# ANNOTATION
# Outputs without a load and tie cells need no wire. Every other driver must have
# parasitics, the clock trunk and the spine above all, since they are most of the
# idle figure.
set unannotated_limit [setting POWER_UNANNOTATED_LIMIT 10]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set annotation_counts {}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[string match Found* $name]} {
    lappend annotation_counts $name
    puts "parasitics: $name"
    continue
  } elseif {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2
        || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
  }
  lappend unannotated $name
}
if {![llength $annotation_counts]} {
  fail "no driver count in the parasitic annotation report"
}
set file [open $report_dir/unannotated.txt w]
puts $file [join $unannotated \n]
close $file
puts "parasitics: [llength $unannotated] loaded drivers without parasitics (limit $unannotated_limit)"
if {[llength $unannotated] > $unannotated_limit} {
  fail "[llength $unannotated] loaded drivers have no parasitics, first [lindex $unannotated 0]"
}

set full [measure full_load $full_activity wires]
set idle [measure idle $idle_activity wires]

# VERDICT
# The floor of an ideal clock net is drawn in both states, so each ratio takes it
# added, which can only be closer to the true one. Only the ratio with wires is
# judged, and the one without is printed beside it as a cross-check.
proc ratio {idle full} {
  global ideal_clock_power
  expr {([dict get $idle cells] + $ideal_clock_power) / ([dict get $full cells] + $ideal_clock_power)}
}
set ratio [ratio $idle $full]
set bare_ratio [ratio $idle_bare $full_bare]
set verdict [expr {100 * $ratio <= $limit_percent ? "PASS" : "FAIL"}]
set lines {}
lappend lines "Idle standard-cell power of cmt_top with eight banks, typical corner (TT)"
foreach note $stage_notes {
  lappend lines "  $note"
}
lappend lines "  wires: $top_spef for cmt_top, $bank_spef for each of the [llength $banks] cmt_bank instances"
foreach count $annotation_counts {
  lappend lines "    $count"
}
lappend lines "    [llength $unannotated] loaded drivers without parasitics, limit $unannotated_limit"
lappend lines "  SRAM macro power is not standard-cell power and is left out of every figure."
lappend lines [format "  %-20s %12s %12s %12s %12s %14s" "" sequential combinational clock "std cells" "SRAM (not counted)"]
foreach {name figures} [list "full load" $full idle $idle "full load, no wires" $full_bare "idle, no wires" $idle_bare] {
  lappend lines [format "  %-20s %9.3f mW %9.3f mW %9.3f mW %9.3f mW %11.3f mW" $name \
    [expr {1e3 * [dict get $figures Sequential]}] [expr {1e3 * [dict get $figures Combinational]}] \
    [expr {1e3 * [dict get $figures Clock]}] [expr {1e3 * [dict get $figures cells]}] \
    [expr {1e3 * [dict get $figures Macro]}]]
}
foreach note $ideal_clock_notes {
  lappend lines "  $note"
}
set floor_note [expr {$ideal_clock_power > 0 ? ", with the ideal clock nets' floor in both" : ""}]
lappend lines [format "  idle / full load: %.2f%% with wires%s, limit %s%%" [expr {100 * $ratio}] $floor_note $limit_percent]
lappend lines [format "  idle / full load without wires (cross-check): %.2f%%" [expr {100 * $bare_ratio}]]
lappend lines "IDLE POWER $verdict"
set summary [open $report_dir/idle_power.txt w]
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary
if {$verdict ne "PASS"} {
  exit 1
}
