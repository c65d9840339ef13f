# ==============================================================================
# write_def.tcl
# DEF and netlist of a saved stage
# ==============================================================================

read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
write_def $::env(DEF_FILE)

# Taps carry no function, and equivalence is proved without them
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) [file rootname $::env(DEF_FILE)].v
