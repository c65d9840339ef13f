# ==============================================================================
# port_buffers.tcl
# A buffer beside the pin of every signal port
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set clock_ports {clk_core clk_cnv clk_ring clk_test}

# A timing model leaves out the wire between a port and the cell that drives
# or receives it, so that wire must be a few microns at most. Every signal
# port gets a buffer of its own, beside its pin, even where the stock port
# buffer was removed by scan stitching or pulled away by global placement.
# The buffer and the pin's net are kept from repair, which would otherwise
# resize them, move them or put hold buffers between them.

# Returns the port's own buffer on its net, or NULL
proc port_buffer {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    return "NULL"
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return "NULL"
  }
  if {([$bterm getIoType] eq "INPUT") != [$iterm isInputSignal]} {
    return "NULL"
  }
  return $inst
}

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

set added 0
set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports || $net eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] ni {INPUT OUTPUT}} {
    utl::error FLW 950 "Port $name is neither an input nor an output."
  }

  set buffer [port_buffer $bterm]
  if {$buffer eq "NULL"} {
    set base [regsub -all {[][]} $name _]
    set inner [odb::dbNet_create $block "${base}_port"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $port_buffer_master "${base}_port_buffer"]
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    incr added
  }

  # Just inside the core from the pin, found from the pin's shape with
  # on_row of occ_place.tcl
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set depth 1.5
  set place {}
  foreach {dx dy} {0 1 0 -1 1 0 -1 0} {
    if {[on_row $block [expr {$px + $dx * $depth}] [expr {$py + $dy * $depth}]]} {
      set place [list [expr {$px + $dx * $depth}] [expr {$py + $dy * $depth}]]
      break
    }
  }
  if {$place eq ""} {
    utl::error FLW 951 "No rows lie next to the pin of $name at $px $py um."
  }
  lassign $place x y
  set master [$buffer getMaster]
  $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr moved
}
puts "Port buffers: $moved placed beside their pins, $added of them new"
