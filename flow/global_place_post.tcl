# ==============================================================================
# global_place_post.tcl
# Stitching, clock controllers, buffers and the notch after global placement
# ==============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] occ_place.tcl]
source [file join [file dirname [info script]] clock_select.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] notch_clear.tcl]
