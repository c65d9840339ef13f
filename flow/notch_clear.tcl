# ==============================================================================
# notch_clear.tcl
# Cells that global placement left in the notch moved out
# ==============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [l_outline core]
set notch_x [expr {round([dict get $core nx] * $dbu)}]
set notch_y [expr {round([dict get $core ny] * $dbu)}]

# Timing-driven global placement puts its new buffers where their nets want
# them, the notch too. Each goes to the nearer of the notch's two inner
# edges, and detailed placement finds it a site there.
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $notch_x || [$box yMax] <= $notch_y} {
    continue
  }
  set down [expr {[$box yMax] - $notch_y}]
  set left [expr {[$box xMax] - $notch_x}]
  if {$down <= $left} {
    $inst setLocation [$box xMin] [expr {$notch_y - [$box dy]}]
  } else {
    $inst setLocation [expr {$notch_x - [$box dx]}] [$box yMin]
  }
  incr moved
}
puts "Notch: $moved cells moved out"
