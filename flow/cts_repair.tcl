# ==============================================================================
# cts_repair.tcl
# Timing repair behind the built clock tree
# ==============================================================================

# Port delays count from the mean clock arrival at the registers, which the
# constraints take from the tree once it is built. The flow has dropped the
# constraint file's own name by now.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
