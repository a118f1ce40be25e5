source [file join [file dirname [info script]] ../../constraints/cmt_top_shift.sdc]

# Longer than the 10 ns shift period, so that every setup check fails.
set_clock_uncertainty -setup 12000 [all_clocks]
