# ==============================================================================
# occ_place.tcl
# Clock controllers moved next to their clock pins
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Returns 1 where a point in microns lies on a row
proc on_row {block x y} {
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Each OCC's cells go into a block of rows just inside the core from its
# clock pin, found from the pin's shape. Detailed placement then gives them
# legal sites, so the pin, the gate and the mux stay within a few microns and
# the OCC's part of the insertion delay has no wire to speak of.
foreach {unit port} {u_occ_core clk_core u_occ_cnv clk_cnv} {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

  # Into the core, away from the pin's edge
  set step 3.0
  set inward {}
  foreach {dx dy} {0 1 0 -1 1 0 -1 0} {
    if {[on_row $block [expr {$px + $dx * $step}] [expr {$py + $dy * $step}]]} {
      set inward [list $dx $dy]
      break
    }
  }
  if {$inward eq ""} {
    utl::error FLW 930 "No rows lie next to the pin of $port at $px $py um."
  }
  lassign $inward dx dy

  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp "^${unit}\[./\]" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  if {![llength $cells]} {
    utl::error FLW 931 "No cells of $unit found."
  }

  # Four rows of cells side by side, centred on the pin, the first row 1 um in
  set row_height 0.27
  set per_row [expr {int(ceil([llength $cells] / 4.0))}]
  set index 0
  foreach inst $cells {
    set row    [expr {$index / $per_row}]
    set column [expr {$index % $per_row - $per_row / 2.0}]
    set depth  [expr {1.0 + $row * $row_height}]
    if {$dx == 0} {
      set x [expr {$px + $column * 1.0}]
      set y [expr {$py + $dy * $depth}]
    } else {
      set x [expr {$px + $dx * $depth}]
      set y [expr {$py + $column * $row_height}]
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr index
  }
  puts [format "OCC placement: %d cells of %s by the %s pin at (%.2f, %.2f) um, inward %s" \
    [llength $cells] $unit $port $px $py $inward]
}
