# ==============================================================================
# clock_report.tcl
# Insertion delay and skew of each clock at each corner
# ==============================================================================

# Writes the latency and skew reports of the functional clocks to the log and
# to the file named, at each corner
proc clock_tree_report {file} {
  set report [open $file w]
  foreach corner {slow fast} {
    foreach clock {clk_core clk_cnv clk_ring} {
      with_output_to_variable latency [list report_clock_latency -clock $clock -scene $corner -digits 1]
      with_output_to_variable skew [list report_clock_skew -clock $clock -scene $corner -digits 1]
      set text "$latency$skew"
      puts $report "# $clock at $corner"
      puts $report $text
      puts "# $clock at $corner"
      puts $text
    }
  }
  close $report
}
