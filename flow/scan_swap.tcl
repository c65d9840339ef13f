# ==============================================================================
# scan_swap.tcl
# Plain flops replaced by scan flops of the same drive
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Outside test mode scan_en must leave the registers alone, as it leaves the
# clock controllers, so the flops and clock gates shift on scan_en and
# test_mode together. The scan ports stay as they are.
set scan_enable [odb::dbNet_create $block scan_shift_enable]
set scan_gate   [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] scan_shift_gate]
[$scan_gate findITerm A] connect [[$block findBTerm scan_en] getNet]
[$scan_gate findITerm B] connect [[$block findBTerm test_mode] getNet]
[$scan_gate findITerm Y] connect $scan_enable

# Scan inputs are tied low until the chains are stitched
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
set tie_net  [odb::dbNet_create $block scan_in_tie]
set tie_inst [odb::dbInst_create $block [$db findMaster $tie_cell] scan_in_tie]
[$tie_inst findITerm $tie_port] connect $tie_net

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# SDFH has the same D, CLK and QN pins as DFFHQN plus SE and SI, but the
# database swaps only masters with equal pins, so each flop is made anew under
# its own name. The reset synchronizers are plain flops and are swapped like
# the rest. The OCC's registers run on the free-running PLL clock in shift and
# stay plain.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive suffix]} {
    continue
  }
  if {[regexp {^u_occ_(core|cnv)[./]} $name]} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    lappend nets $pin [$iterm getNet]
    $iterm disconnect
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
  incr swapped
}

# Any other flop, one with an asynchronous set or clear included, would stay
# off the chains, since no scan flop has such pins
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ASYNC_)?DFF} $master] && !([string match DFFHQN* $master] && [regexp {^u_occ_(core|cnv)[./]} [$inst getName]])} {
    utl::error FLW 902 "Flop [$inst getName] ($master) has no scan twin."
  }
}
puts "Scan flops: $swapped swapped to SDFH, $kept OCC registers kept plain"

# One tie cell for each scan input
set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/$tie_cell/$tie_port

# Constraints on the replaced flops' pins went with them
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
