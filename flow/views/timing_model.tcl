# ==============================================================================
# timing_model.tcl
# Liberty model of the routed block, one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] load_layout.tcl]

# Propagated clocks and the checks that sign-off enables
read_sdc $::env(VIEWS_MODEL_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_corner_spef

# Settings of the tool that writes the model, kept with the tool
if {[info exists ::env(VIEWS_MODEL_TCL)] && $::env(VIEWS_MODEL_TCL) ne ""} {
  source $::env(VIEWS_MODEL_TCL)
}

write_timing_model -library_name $::env(VIEWS_MODEL_NAME) -cell_name $::env(VIEWS_CELL) $::env(VIEWS_MODEL)
