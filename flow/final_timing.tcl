# ==============================================================================
# final_timing.tcl
# Routed timing with the extracted parasitics at each corner
# ==============================================================================

source [file join [file dirname [info script]] clock_report.tcl]

# The final report reads its SPEF once, for whichever corner comes first.
# Each corner gets it on its own here, as sign-off reads it.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set file $::env(REPORTS_DIR)/6_final_timing.rpt
set report [open $file w]
puts $report [format "%-10s %-6s %10s %12s %10s %10s %12s %10s" \
  Clock Corner "Setup WNS" "Setup TNS" Failing "Hold WNS" "Hold TNS" Failing]
foreach clock {clk_core clk_cnv clk_ring clk_test} {
  foreach corner {slow fast} {
    set row [list $clock $corner]
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -to [get_clocks $clock] -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1]
      set wns 1e9
      set tns 0.0
      set failing 0
      foreach path $paths {
        set slack [get_property $path slack]
        set wns [expr {min($wns, $slack)}]
        if {$slack < 0} {
          set tns [expr {$tns + $slack}]
          incr failing
        }
      }
      lappend row $wns $tns $failing
    }
    puts $report [format "%-10s %-6s %10.1f %12.1f %10d %10.1f %12.1f %10d" {*}$row]
  }
}
close $report
puts [exec cat $file]

clock_tree_report $::env(REPORTS_DIR)/6_final_clock_tree.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $file
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $file
