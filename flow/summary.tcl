# ROUTE SUMMARY
# Read by the route check, with the open items, to pass or fail the stage. The
# caller names the router's report and the summary file.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set drc_count -1
if {[file exists $route_report]} {
  set report [open $route_report]
  set drc_count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
set summary [open $summary_file w]
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "drc_violations $drc_count"
puts $summary "unrouted_nets $unrouted"
close $summary
