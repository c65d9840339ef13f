# ==============================================================================
# tapcell.tcl
# Well taps and row ends around the macros
# ==============================================================================

# Taps 25 um apart keep every cell well inside the 30 um reach of a tap
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
