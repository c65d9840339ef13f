# ==============================================================================
# geometry.tcl
# Corners of the L-shaped die and core
# ==============================================================================

# Returns lx ly ux uy of the bounding box and nx ny of the notch's inner
# corner, in microns, of the die or of the core. The database keeps the die's
# polygon but only the core's box, so the core's notch corner is the die's
# moved in by the margin between the two boxes.
proc l_outline {which} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set xs {}
  set ys {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend xs [expr {double([lindex $point 0]) / $dbu}]
    lappend ys [expr {double([lindex $point 1]) / $dbu}]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  if {[llength $xs] != 3 || [llength $ys] != 3} {
    utl::error FLW 901 "The die is not an L: x $xs, y $ys."
  }
  lassign $xs lx nx ux
  lassign $ys ly ny uy
  if {$which eq "die"} {
    return [dict create lx $lx ly $ly ux $ux uy $uy nx $nx ny $ny]
  }

  set core [$block getCoreArea]
  set margin_x [expr {[$core xMin] / double($dbu) - $lx}]
  set margin_y [expr {[$core yMin] / double($dbu) - $ly}]
  return [dict create \
    lx [expr {[$core xMin] / double($dbu)}] \
    ly [expr {[$core yMin] / double($dbu)}] \
    ux [expr {[$core xMax] / double($dbu)}] \
    uy [expr {[$core yMax] / double($dbu)}] \
    nx [expr {$nx - $margin_x}] \
    ny [expr {$ny - $margin_y}]]
}
