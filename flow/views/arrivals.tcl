# ==============================================================================
# arrivals.tcl
# Reference pins of the port budgets of one mode
# ==============================================================================

source [file join [file dirname [info script]] load_layout.tcl]

# The mode's constraints as sign-off reads them, behind the built tree
set ::clock_tree_built 1
source $::env(VIEWS_MODE_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
read_corner_spef

# One line a clock: name, the register clock pin that at_mean_arrival picks
# with every corner loaded (- where the clock reaches no register), and the
# mean arrival at each corner in ps
set out [open $::env(VIEWS_ARRIVALS) w]
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  set pin -
  if {$at >= 0} {
    set pin [get_full_name [lindex $words $at+1]]
  }
  set means {}
  foreach corner $::env(VIEWS_CORNERS) {
    lappend means $corner [format %.1f [mean_clock_arrival $clock $corner]]
  }
  puts $out "$clock $pin $means"
}
close $out
