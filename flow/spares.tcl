# ==============================================================================
# spares.tcl
# Spare cell groups tied low, near the control units
# ==============================================================================

# Groups over the L at the control and register units, where later fixes are
# most likely, and on a coarse grid elsewhere. Each group holds what the
# Release 1.1 ECO needed and ties every input low through its own tie cell.
set spare_content {
  SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R AO21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
  BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
}

set unit_prefixes {
  u_core_regs u_reg_bridge u_ring_node u_slot_sched u_cal_update u_cal_mem u_pilot_corr
  u_port_correct u_cnv_ingress u_cnv_transmit u_egress u_link_fifo u_link_bridge
}

set sums {}
foreach inst [$block getInsts] {
  set prefix [lindex [split [$inst getName] .] 0]
  if {$prefix in $unit_prefixes && [string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend sums $prefix [list $x $y]
  }
}

set centres {}
foreach prefix $unit_prefixes {
  set points [dict get $sums $prefix]
  set sx 0
  set sy 0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  lappend centres [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# Grid points inside the core area that lie clear of the macros and the notch
set core [$block getCoreArea]
set pitch [expr {round(28.0 * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc in_rows {block x y} {
  set rows [$block getRows]
  foreach row $rows {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
set margin [expr {round(5.0 * $dbu)}]
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set clear [in_rows $block $x $y]
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
        set clear 0
      }
    }
    if {$clear} {
      lappend centres [list $x $y]
    }
  }
}

set spares {}
set group 0
foreach centre $centres {
  lassign $centre x y
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "eco_spare_${group}_tie"]
  set tie_net [odb::dbNet_create $block "eco_spare_${group}_low"]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend spares $tie
  set index 0
  foreach master $spare_content {
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco_spare_${group}_$index"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
    incr index
  }
  incr group
}
foreach inst $spares {
  $inst setDoNotTouch 1
}
