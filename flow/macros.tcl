# ==============================================================================
# macros.tcl
# History, tap and calibration SRAMs placed along the L
# ==============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [l_outline core]
set channel $::env(MACRO_CHANNEL)

dict with core {}

# Finds the SRAM of the given master inside the given wrapper instance
proc wrapped_macro {wrapper master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^${wrapper}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 903 "Expected one $master in $wrapper, found [llength $found]."
  }
  return $found
}

# Size in microns of a macro's master
proc macro_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set hist0 [wrapped_macro u_hist0 fakeram_256x128]
set hist1 [wrapped_macro u_hist1 fakeram_256x128]
set tap0a [wrapped_macro u_tap0a fakeregfile_32x46]
set tap0b [wrapped_macro u_tap0b fakeregfile_32x46]
set tap1a [wrapped_macro u_tap1a fakeregfile_32x46]
set tap1b [wrapped_macro u_tap1b fakeregfile_32x46]
set cal   [wrapped_macro u_cal fakeram7_128x64]

lassign [macro_size $hist0] hist_width hist_height
lassign [macro_size $tap0a] tap_width tap_height
lassign [macro_size $cal] cal_width cal_height

# All signal pins are M4 stubs on the west edge in R0, so R180 and MY face them
# east and R0 and MX west. A turn by 90 degrees would stand the stubs across
# the M4 tracks.

# ------------------------------------------------------------------------------
# Engine 0: north-west arm
# ------------------------------------------------------------------------------

# place_macro puts a macro's pins on the M4 tracks, by up to half a pitch, so
# a macro that is flush with the north edge is asked one pitch lower
set track 0.048

# History copy 0 in the west column's top corner, pins east toward the lanes,
# read data at its north end and address and clock at its south end
place_macro -macro_name [$hist0 getName] -orientation R180 \
  -location [list $lx [expr {$uy - $hist_height - $track}]]

# Tap macros along the north edge beside the history channel, pins east
set tap0a_x [expr {$lx + $hist_width + $channel}]
set tap0b_x [expr {$tap0a_x + $tap_width + $channel}]
place_macro -macro_name [$tap0a getName] -orientation MY \
  -location [list $tap0a_x [expr {$uy - $tap_height - $track}]]
place_macro -macro_name [$tap0b getName] -orientation MY \
  -location [list $tap0b_x [expr {$uy - $tap_height - $track}]]

# ------------------------------------------------------------------------------
# Engine 1: south-east arm
# ------------------------------------------------------------------------------

# History copy 1 in the south-east corner, pins west toward the lanes
place_macro -macro_name [$hist1 getName] -orientation R0 \
  -location [list [expr {$ux - $hist_width}] $ly]

# Tap macros along the south edge beside the history channel, pins west
set tap1a_x [expr {$ux - $hist_width - $channel - $tap_width}]
set tap1b_x [expr {$tap1a_x - $channel - $tap_width}]
place_macro -macro_name [$tap1a getName] -orientation R0 -location [list $tap1a_x $ly]
place_macro -macro_name [$tap1b getName] -orientation R0 -location [list $tap1b_x $ly]

# ------------------------------------------------------------------------------
# Calibration SRAM: west column below history copy 0
# ------------------------------------------------------------------------------

# Centred in the free part of the west edge, pins east toward the correlator
set cal_y [expr {$ly + ($uy - $hist_height - $ly - $cal_height) / 2.0}]
place_macro -macro_name [$cal getName] -orientation MY -location [list $lx $cal_y]

# ------------------------------------------------------------------------------
# Pin channels
# ------------------------------------------------------------------------------

# Global placement keeps its cells out of the channel in front of the pins, to
# leave room for the wires at the channel's mouth. Legalization may still use
# it, and the row ends and taps there stay.
foreach inst [list $hist0 $hist1 $tap0a $tap0b $tap1a $tap1b $cal] {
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
    utl::warn FLW 911 "The pins of [$inst getName] face the core's edge."
  } else {
    create_blockage -region $region -soft
  }
  puts [format "%-22s %-18s %-5s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] $x0 $y0]
}
