# ==============================================================================
# outline.tcl
# L-shaped die and core sized from the netlist
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# ------------------------------------------------------------------------------
# Areas from the netlist
# ------------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive after the floorplan, so the
# difference is counted here.
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_$suffix]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}

set grown_area [expr {($cell_area + $scan_area) * $::env(OUTLINE_GROWTH)}]
set core_area  [expr {($grown_area + $macro_area) * 100.0 / $::env(OUTLINE_UTILIZATION)}]

# ------------------------------------------------------------------------------
# Square box less the north-east notch
# ------------------------------------------------------------------------------

# A notch of fixed size in microns (OUTLINE_NOTCH_WIDTH_UM and _HEIGHT_UM)
# takes whole sites and rows of at least that size, and the box grows around
# it. Otherwise the notch is a share of the box.
if {[info exists ::env(OUTLINE_NOTCH_WIDTH_UM)] && $::env(OUTLINE_NOTCH_WIDTH_UM) ne ""} {
  set notch_width  [expr {ceil($::env(OUTLINE_NOTCH_WIDTH_UM) / $site_width - 1e-6) * $site_width}]
  set notch_height [expr {ceil($::env(OUTLINE_NOTCH_HEIGHT_UM) / $row_height - 1e-6) * $row_height}]
  set side         [expr {sqrt($core_area + $notch_width * $notch_height)}]

  set width  [expr {ceil($side / $site_width) * $site_width}]
  set height [expr {ceil($side / $row_height) * $row_height}]
} else {
  set notch_share [expr {$::env(OUTLINE_NOTCH_WIDTH) * $::env(OUTLINE_NOTCH_HEIGHT)}]
  set side        [expr {sqrt($core_area / (1.0 - $notch_share))}]

  set width        [expr {ceil($side / $site_width) * $site_width}]
  set height       [expr {ceil($side / $row_height) * $row_height}]
  set notch_width  [expr {round($width * $::env(OUTLINE_NOTCH_WIDTH) / $site_width) * $site_width}]
  set notch_height [expr {round($height * $::env(OUTLINE_NOTCH_HEIGHT) / $row_height) * $row_height}]
}

# A frozen outline replaces the estimate: width, height, notch width, notch height
if {[info exists ::env(OUTLINE_FROZEN)] && $::env(OUTLINE_FROZEN) ne ""} {
  lassign $::env(OUTLINE_FROZEN) width height notch_width notch_height
}

set margin [expr {round($::env(OUTLINE_DIE_MARGIN) / $site_width) * $site_width}]

# ------------------------------------------------------------------------------
# Polygons, counter-clockwise from the south-west corner
# ------------------------------------------------------------------------------

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $width}]
set core_uy [expr {$margin + $height}]
set core_nx [expr {$core_ux - $notch_width}]
set core_ny [expr {$core_uy - $notch_height}]

set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]
set die_nx [expr {$core_nx + $margin}]
set die_ny [expr {$core_ny + $margin}]

proc outline_polygon {lx ly ux uy nx ny} {
  set points {}
  foreach {x y} [list $lx $ly $ux $ly $ux $ny $nx $ny $nx $uy $lx $uy] {
    lappend points [format %.3f $x] [format %.3f $y]
  }
  return $points
}

set ::env(DIE_AREA)  [outline_polygon 0 0 $die_ux $die_uy $die_nx $die_ny]
set ::env(CORE_AREA) [outline_polygon $core_lx $core_ly $core_ux $core_uy $core_nx $core_ny]

set l_area [expr {$width * $height - $notch_width * $notch_height}]

puts "Outline from the netlist"
puts [format "  cell area          %10.1f um2" $cell_area]
puts [format "  scan flop growth   %10.1f um2" $scan_area]
puts [format "  tree and repair    %10.2f x" $::env(OUTLINE_GROWTH)]
puts [format "  macro area         %10.1f um2" $macro_area]
puts [format "  core area needed   %10.1f um2 at %s%%" $core_area $::env(OUTLINE_UTILIZATION)]
puts [format "  box                %10.3f x %.3f um" $width $height]
puts [format "  notch              %10.3f x %.3f um" $notch_width $notch_height]
puts [format "  L core area        %10.1f um2" $l_area]
puts "  die  $::env(DIE_AREA)"
puts "  core $::env(CORE_AREA)"
