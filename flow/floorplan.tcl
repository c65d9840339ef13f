# ==============================================================================
# floorplan.tcl
# Notch keep-out and scan flop swap after the floorplan
# ==============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [l_outline die]

# ------------------------------------------------------------------------------
# Notch keep-out
# ------------------------------------------------------------------------------

# The converter PHY sits in the notch, so every layer is blocked there. The
# polygon die already keeps rows out. The blockage stands off the notch's
# inner edges by the spacing to wide metal (72 nm on M4 to M7), so that the
# pins on them stay clear of it, and by less than the room a wire needs.
set standoff 0.080
set notch_box [list \
  [expr {round(([dict get $die nx] + $standoff) * $dbu)}] \
  [expr {round(([dict get $die ny] + $standoff) * $dbu)}] \
  [expr {round([dict get $die ux] * $dbu)}] \
  [expr {round([dict get $die uy] * $dbu)}]]

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" && [$layer getType] ne "CUT"} {
    continue
  }
  odb::dbObstruction_create $block $layer {*}$notch_box
}
odb::dbBlockage_create $block {*}$notch_box

puts "Notch keep-out: [dict get $die nx] [dict get $die ny] [dict get $die ux] [dict get $die uy] um on every layer"

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
