# deliberate test bug: a late derate of 30% in place of the 5% of the shift
# constraints, which takes the derated clk_test insertion over its limit while
# the plain figure stays under it. Read by the clock-check-fault make target,
# whose check must fail on the derated figure alone.
source [file join [file dirname [info script]] .. .. constraints chem_shift.sdc]

set_timing_derate -late 1.30
