# deliberate test bug: a clock path slew limit of 5 ps, which no clock tree
# meets. Read by the clock-check-fault make target, whose check must fail.
source [file join [file dirname [info script]] .. .. constraints chem_capture.sdc]

set_max_transition -clock_path 5.0 [get_clocks {clk_core clk_cnv}]
