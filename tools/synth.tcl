lassign $argv top out_dir sdc bank_lib
set rtl [lrange $argv 4 end]
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The kit's slow corner comes first, since the first file sets the units, and
# the macros last. tools.mk names the flavours.
foreach lib $::env(SYNTH_LIBERTY) {
  read_liberty $lib
}
# The bank's slow view, once it exists; until then the bank is a black box
# without timing.
if {$bank_lib ne "-"} {
  read_liberty $bank_lib
}

foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}

# CELLS
# Every register must have a scan twin (SDFH), so the flops with a Q output,
# the falling-edge flops and the latches are barred. DFFASRHQNx1 stays for the
# asynchronous stages of the reset synchronizers, which are kept off the chains.
# The platform's own exclusions (the xp and x1p sizes) keep pin access routable.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}

# REGISTERS
# Registers keep their names, polarity and count so that the equivalence
# checker and the sign-off RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATING
set_clock_gating -cells ICGx2_ASAP7_75t_L

# RTL
set blackboxes {}
if {$top eq "cmt_top"} {
  set blackboxes {-blackbox cmt_bank}
}
# Parameters of the top, for trial builds only (SYNTH_PARAMETERS="NUM_BANKS=6")
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}
read_rtl -top $top {*}$blackboxes {*}$parameters {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the
# clocks are taken to reach registers and ports alike.
set_clock_latency 0 [all_clocks]

# Synthesis aims 40 ps inside the core clock, for placement and its repair to
# spend: single groups of the top's paths moved by up to 160 ps between
# placements of netlists that differed only slightly.
set_clock_uncertainty -setup 60 [get_clocks clk_core]

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/hints

# RESULTS
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
