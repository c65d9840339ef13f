# ==============================================================================
# clock_select.tcl
# A buffer beside each select pin of the clock muxes
# ==============================================================================

set block [ord::get_db_block]
set select_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# The selects are held constant in every mode, yet OpenSTA gives a mux's
# output the slowest slew of all its inputs, the constant ones too. A select
# wire from across the block then slows the clock behind the mux by about a
# picosecond in sign-off but not in the router's timing model. Each select pin
# gets its own buffer beside the mux, kept from repair, so that its edge is
# no slower than the clock's.
set added 0
foreach unit {u_occ_core u_occ_cnv u_ring_clock} {
  set mux [$block findInst $unit.u_mux.u_cell]
  if {$mux eq "NULL"} {
    utl::error FLW 960 "No clock mux $unit.u_mux.u_cell found."
  }
  lassign [$mux getLocation] x y
  foreach pin {A2 B2} {
    set iterm [$mux findITerm $pin]
    set net [$iterm getNet]
    set inner [odb::dbNet_create $block "${unit}_select_$pin"]
    $iterm disconnect
    $iterm connect $inner
    set buffer [odb::dbInst_create $block $select_buffer_master "${unit}_select_buffer_$pin"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $inner setDoNotTouch 1
    incr added
  }
}
puts "Clock mux selects: $added buffers beside their muxes"
