# ==============================================================================
# pins.tcl
# Port pins placed from the pin order table
# ==============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set die   [l_outline die]
dict with die {}

# Start, direction along and direction into the die of each edge, and the
# layer of its pins: M4 on vertical edges, M5 on horizontal ones
set edges [dict create \
  south   [list $lx $ly 1 0 0  1 [expr {$ux - $lx}] $::env(PIN_LAYER_H_EDGES)] \
  north   [list $lx $uy 1 0 0 -1 [expr {$nx - $lx}] $::env(PIN_LAYER_H_EDGES)] \
  west    [list $lx $ly 0 1 1  0 [expr {$uy - $ly}] $::env(PIN_LAYER_V_EDGES)] \
  east    [list $ux $ly 0 1 -1 0 [expr {$ny - $ly}] $::env(PIN_LAYER_V_EDGES)] \
  notch_v [list $nx $ny 0 1 -1 0 [expr {$uy - $ny}] $::env(PIN_LAYER_V_EDGES)] \
  notch_h [list $nx $ny 1 0 0 -1 [expr {$ux - $nx}] $::env(PIN_LAYER_H_EDGES)]]

# Pin shapes are the layer's width across and this deep into the die
set pin_depth 0.084

# Puts a coordinate along an edge on the nearest track of the pin's layer
proc on_track {layer_name along_x value} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$along_x} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($value * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

# Centroid of the L, for the core clock
set box_area   [expr {($ux - $lx) * ($uy - $ly)}]
set notch_area [expr {($ux - $nx) * ($uy - $ny)}]
set centroid_x [expr {($box_area * ($lx + $ux) / 2.0 - $notch_area * ($nx + $ux) / 2.0) / ($box_area - $notch_area)}]

# Pins at the notch's inner corner stand this far from it
set corner_offset 1.0

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set placed {}
set table [open $::env(PIN_ORDER)]
while {[gets $table line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set ports {}
  foreach word [lrange $line 2 end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend ports "$base\[$bit\]"
      }
    } else {
      lappend ports $word
    }
  }

  lassign $line edge place
  if {![dict exists $edges $edge]} {
    utl::error FLW 904 "Pin order: unknown edge $edge."
  }
  lassign [dict get $edges $edge] x0 y0 dx dy inward_x inward_y length layer
  switch -regexp -matchvar span -- $place {
    {^corner$}   { set from $corner_offset; set to $corner_offset }
    {^centroid$} { set from [expr {$centroid_x - $x0}]; set to $from }
    {^([0-9.]+)-([0-9.]+)$} {
      set from [expr {[lindex $span 1] * $length}]
      set to   [expr {[lindex $span 2] * $length}]
    }
    {^[0-9.]+$}  { set from [expr {$place * $length}]; set to $from }
    default      { utl::error FLW 905 "Pin order: bad place $place for $edge." }
  }

  set count [llength $ports]
  set index 0
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      utl::error FLW 906 "Pin order: $port is not a port of [$block getName]."
    }
    if {[dict exists $placed $port]} {
      utl::error FLW 907 "Pin order: $port is listed twice."
    }
    set along [expr {$count > 1 ? $from + ($to - $from) * $index / ($count - 1) : $from}]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([$block getDbUnitsPerMicron])}]
    if {$dx} {
      set x [on_track $layer 1 [expr {$x0 + $along}]]
      set y [expr {$y0 + $inward_y * $pin_depth / 2.0}]
      set size [list $width $pin_depth]
    } else {
      set x [expr {$x0 + $inward_x * $pin_depth / 2.0}]
      set y [on_track $layer 0 [expr {$y0 + $along}]]
      set size [list $pin_depth $width]
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
    dict set placed $port $edge
    incr index
  }
}
close $table

# Every port needs a place in the table
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$bterm getName]]} {
    utl::error FLW 908 "Pin order: port [$bterm getName] has no place."
  }
}
puts "Pins placed from [file tail $::env(PIN_ORDER)]: [dict size $placed]"
