# ==============================================================================
# load_layout.tcl
# Routed layout with its libraries and parasitics per corner
# ==============================================================================

# VIEWS_CORNERS names the corners, each with VIEWS_LIBS_<corner> and
# VIEWS_SPEF_<corner>. The layout comes from VIEWS_DB, or from VIEWS_DEF with
# the LEFs of VIEWS_LEFS.
set corners $::env(VIEWS_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

foreach corner $corners {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

if {[info exists ::env(VIEWS_DEF)] && $::env(VIEWS_DEF) ne ""} {
  foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
  }
  read_def $::env(VIEWS_DEF)
} else {
  read_db $::env(VIEWS_DB)
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

proc read_corner_spef {} {
  set corners $::env(VIEWS_CORNERS)
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
    } else {
      read_spef $::env(VIEWS_SPEF_$corner)
    }
  }
}
read_corner_spef
