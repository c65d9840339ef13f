# deliberate test bug: the shift constraints with their late derate taken off,
# so that the derated insertion equals the plain one. Read by the
# clock-check-fault make target, whose check must fail on the missing derate.
source [file join [file dirname [info script]] .. .. constraints chem_shift.sdc]

set_timing_derate -late 1.0
