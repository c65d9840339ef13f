# ==============================================================================
# macros_h512.tcl
# Nine SRAMs of the 512-vector history derivative
# ==============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [l_outline core]
set channel $::env(MACRO_CHANNEL)

dict with core {}

# Finds the SRAM of the given master inside the given wrapper instance
proc wrapped_macro {wrapper master} {
  set prefix [string map {. \\.} $wrapper]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^${prefix}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 914 "Expected one $master in $wrapper, found [llength $found]."
  }
  return $found
}

# Size in microns of a macro's master
proc macro_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# place_macro moves a macro by up to half an M4 pitch to put its pins on the
# tracks, and which way depends on the orientation. A macro that the move
# takes over the core's south or north edge is placed again one pitch in.
set ::track 0.048

proc place_on_track {inst orientation x y} {
  set core [[ord::get_db_block] getCoreArea]
  place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y]
  set box [$inst getBBox]
  if {[$box yMin] < [$core yMin]} {
    place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x [expr {$y + $::track}]]
  } elseif {[$box yMax] > [$core yMax]} {
    place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x [expr {$y - $::track}]]
  }
}

set hist0_low  [wrapped_macro u_hist0.u_low fakeram_256x128]
set hist0_high [wrapped_macro u_hist0.u_high fakeram_256x128]
set hist1_low  [wrapped_macro u_hist1.u_low fakeram_256x128]
set hist1_high [wrapped_macro u_hist1.u_high fakeram_256x128]
set tap0a      [wrapped_macro u_tap0a fakeregfile_32x46]
set tap0b      [wrapped_macro u_tap0b fakeregfile_32x46]
set tap1a      [wrapped_macro u_tap1a fakeregfile_32x46]
set tap1b      [wrapped_macro u_tap1b fakeregfile_32x46]
set cal        [wrapped_macro u_cal fakeram7_128x64]

lassign [macro_size $hist0_low] hist_width hist_height
lassign [macro_size $tap0a] tap_width tap_height
lassign [macro_size $cal] cal_width cal_height

# In R0 the signal pins are M4 stubs on the west edge, read data at the south
# end and address, enables and clock at the north end. MY and R180 face them
# east, R0 and MX west; MX and R180 bring the read data to the north end.
# Each engine's two banks face each other across one channel of two widths,
# whose open end holds the read data pins of both and the bank select.
set shared [expr {2 * $channel}]
set halo   2.0

# ------------------------------------------------------------------------------
# Engine 0: north-west corner
# ------------------------------------------------------------------------------

# Both banks flush north with their read data at the south end, where the
# channel opens toward the engine's lanes
set hist0_high_x [expr {$lx + $hist_width + $shared}]
set north_y      [expr {$uy - $hist_height - $::track}]
place_on_track $hist0_low MY $lx $north_y
place_on_track $hist0_high R0 $hist0_high_x $north_y

# Tap macros on the north edge behind the high bank, pins east
set tap0a_x [expr {$hist0_high_x + $hist_width + $halo}]
set tap0b_x [expr {$tap0a_x + $tap_width + $channel}]
place_on_track $tap0a MY $tap0a_x [expr {$uy - $tap_height - $::track}]
place_on_track $tap0b MY $tap0b_x [expr {$uy - $tap_height - $::track}]

# ------------------------------------------------------------------------------
# Engine 1: south-east corner
# ------------------------------------------------------------------------------

# Both banks flush south with their read data at the north end, where the
# channel opens toward the strip under the notch
set hist1_low_x  [expr {$ux - $hist_width}]
set hist1_high_x [expr {$hist1_low_x - $shared - $hist_width}]
place_on_track $hist1_low MX $hist1_low_x $ly
place_on_track $hist1_high R180 $hist1_high_x $ly

# Tap macros on the south edge behind the high bank, pins west
set tap1a_x [expr {$hist1_high_x - $halo - $tap_width}]
set tap1b_x [expr {$tap1a_x - $channel - $tap_width}]
place_on_track $tap1a R0 $tap1a_x $ly
place_on_track $tap1b R0 $tap1b_x $ly

# ------------------------------------------------------------------------------
# Calibration SRAM: west edge below engine 0
# ------------------------------------------------------------------------------

# Centred in the free part of the west edge, pins east toward the correlator
set cal_y [expr {$ly + ($uy - $hist_height - $ly - $cal_height) / 2.0}]
place_on_track $cal MY $lx $cal_y

# ------------------------------------------------------------------------------
# Pin channels
# ------------------------------------------------------------------------------

# Global placement keeps its cells out of the channel in front of each pin
# edge, as for Release 1.1. A shared channel gets the blockages of both banks.
set macros [list $hist0_low $hist0_high $hist1_low $hist1_high $tap0a $tap0b $tap1a $tap1b $cal]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] in {R180 MY}} {
    set region [list $x1 $y0 [expr {min($x1 + $channel, $ux)}] $y1]
  } else {
    set region [list [expr {max($x0 - $channel, $lx)}] $y0 $x0 $y1]
  }
  if {[lindex $region 2] - [lindex $region 0] <= 0.0} {
    utl::warn FLW 915 "The pins of [$inst getName] face the core's edge."
  } else {
    create_blockage -region $region -soft
  }
  puts [format "%-28s %-18s %-5s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] $x0 $y0]
}
