# ==============================================================================
# cts_repair.tcl
# SRAM clocks on the tree, then timing repair behind it
# ==============================================================================

source [file join [file dirname [info script]] cts_macro_clocks.tcl]
detailed_placement
source [file join [file dirname [info script]] clock_report.tcl]

# Port delays count from the mean clock arrival at the registers, which the
# constraints take from the tree once it is built. The flow has dropped the
# constraint file's own name by now.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement
clock_tree_report $::env(REPORTS_DIR)/4_clock_tree.rpt

# A speed grade may hold the port buffers beside their pins from here on:
# repair moves cells off the supply rails that sag most, and once took a scan
# output's buffer 27 um from its pin
if {[info exists ::env(HOLD_PORT_BUFFERS)] && $::env(HOLD_PORT_BUFFERS)} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_port_buffer [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
