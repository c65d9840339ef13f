# ==============================================================================
# cts_macro_clocks.tcl
# SRAM clock pins hung on the register tree after it is built
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cells that the walk down the tree passes: buffers and inverters, not gates
proc tree_cell_parity {master} {
  set name [$master getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return 0
  }
  if {[regexp {^(INV|CKINV)} $name]} {
    return 1
  }
  return -1
}

# Nets of the tree under a clock net that drive register clock pins, upright
# only, each with its driver's place and the net that feeds the driver
proc register_leaves {net} {
  set leaves {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(SDFH|DFF)} [$master getName]]} {
        incr registers
        continue
      }
      set flip [tree_cell_parity $master]
      if {$flip < 0} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$parity ^ $flip}]]
        }
      }
    }
    if {$registers > 0 && $parity == 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
          lassign [$driver getLocation] x y
          set parent "NULL"
          foreach input [$driver getITerms] {
            if {[$input getIoType] eq "INPUT"} {
              set parent [$input getNet]
            }
          }
          lappend leaves [list $net $x $y $parent]
        }
      }
    }
  }
  return $leaves
}

# Each pin gets a buffer of its own beside it, fed from the net above the
# leaf nearest to it. The buffer stands in for a leaf driver, so the SRAM is
# clocked with the registers around it, without the leaf's wire to the pin.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set net   [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 941 "Clock net $net_name of $inst_name/$pin_name is gone after the tree."
  }
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]

  set best {}
  set best_distance 1e30
  foreach leaf [register_leaves $net] {
    lassign $leaf leaf_net x y parent
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance && $parent ne "NULL"} {
      set best_distance $distance
      set best $parent
      set best_x $x
      set best_y $y
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "No register leaf of the tree on $net_name for $inst_name/$pin_name."
  }

  # Out of the macro, 2 um in front of its pin edge
  set macro [$inst getBBox]
  if {abs($px - [$macro xMax]) < abs($px - [$macro xMin])} {
    set bx [expr {[$macro xMax] + 2 * $dbu}]
  } else {
    set bx [expr {[$macro xMin] - 2 * $dbu - [$buffer_master getWidth]}]
  }

  # A feed longer than MACRO_CLOCK_REPEAT_UM gets a repeater halfway: on the
  # derivative the tap macros' write clocks came 101 and 114 um from the ring
  # tree's root, with 90 ps of transition at the buffer even at TT.
  set feed $best
  if {[info exists ::env(MACRO_CLOCK_REPEAT_UM)] && $best_distance > $::env(MACRO_CLOCK_REPEAT_UM) * $dbu} {
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] "macro_clock_repeater_$index"]
    set feed [odb::dbNet_create $block "macro_clock_feed_$index"]
    $feed setSigType CLOCK
    [$repeater findITerm A] connect $best
    [$repeater findITerm Y] connect $feed
    $repeater setLocation [expr {($best_x + $bx) / 2}] [expr {($best_y + $py) / 2}]
    $repeater setPlacementStatus PLACED
    puts [format "Repeater macro_clock_repeater_%d halfway along a feed of %.1f um" $index \
      [expr {$best_distance / double($dbu)}]]
  }

  set name "macro_clock_buffer_$index"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set leaf_net [odb::dbNet_create $block "macro_clock_net_$index"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  incr index
  puts [format "SRAM clock pin %s/%s behind %s on %s, leaf driver %.1f um away" \
    $inst_name $pin_name $name [$best getName] [expr {$best_distance / double($dbu)}]]
}
