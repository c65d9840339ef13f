# ==============================================================================
# global_place_post.tcl
# Stitching, clock controllers, buffers and the notch after global placement
# ==============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] occ_place.tcl]
source [file join [file dirname [info script]] clock_select.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] notch_clear.tcl]

# Spare cells, placed with the rest where a speed grade's settings ask for
# them. Their tie nets are held as well, so that repair leaves them alone.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
  set db [ord::get_db]
  source [file join [file dirname [info script]] spares.tcl]
  foreach net [$block getNets] {
    if {[string match eco_spare_*_low [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "spare groups: $group, spare cells with their tie cells: [llength $spares]"
}
