# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by location within each clock domain
# ==============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Removes the buffers and tie cells left driving nothing on a net
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|TIE|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# ------------------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------------------

# A register's domain is the clocking unit that its clock comes from, traced
# back through clock gates and buffers
set sources {u_occ_core core u_occ_cnv cnv u_ring_clock ring}
set domain_of_net {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set domain ""
  set visited {}
  while {$domain eq "" && $net ne "NULL"} {
    if {[dict exists $domain_of_net [$net getName]]} {
      set domain [dict get $domain_of_net [$net getName]]
      break
    }
    lappend visited [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    foreach {prefix name} $sources {
      if {[string match "$prefix\[./\]*" [$driver getName]]} {
        set domain $name
      }
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  if {$domain eq ""} {
    utl::error FLW 912 "No clock domain found for scan flop [$inst getName]."
  }
  foreach name $visited {
    dict set domain_of_net $name $domain
  }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $x $y $inst]
}

# ------------------------------------------------------------------------------
# Chains per domain
# ------------------------------------------------------------------------------

# One chain each, then every further chain to the domain whose chains are the
# longest, which keeps the longest chain as short as the domains allow
set share {}
dict for {domain members} $flops {
  dict set share $domain 1
}
for {set given [dict size $share]} {$given < $chains} {incr given} {
  set pick ""
  set longest 0
  dict for {domain count} $share {
    set length [expr {int(ceil(double([llength [dict get $flops $domain]]) / $count))}]
    if {$length > $longest} {
      set pick $domain
      set longest $length
    }
  }
  dict incr share $pick
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Stripe order: each domain's flops are cut into as many vertical stripes as
# it has chains, and a chain runs up the west half of its stripe and down the
# east half, so that both of its ends lie at the south. Sector order: the
# stripes are sectors fanning out from the scan ports, and a chain runs out
# along the sector's upper half and back along its lower half, so that it
# starts and ends beside the ports however far its sector reaches.
set scan_order [expr {[info exists ::env(SCAN_ORDER)] ? $::env(SCAN_ORDER) : "stripe"}]
if {$scan_order ni {stripe sector}} {
  utl::error FLW 914 "Unknown scan order $scan_order."
}

if {$scan_order eq "sector"} {
  set port_x {}
  set port_y {}
  for {set i 0} {$i < $chains} {incr i} {
    foreach name [list "scan_in\[$i\]" "scan_out\[$i\]"] {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 915 "Scan port $name has no place for the sector order."
      }
      set box [$bterm getBBox]
      lappend port_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend port_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  set origin_x [expr {[tcl::mathop::+ {*}$port_x] / [llength $port_x]}]
  set origin_y [expr {[tcl::mathop::+ {*}$port_y] / [llength $port_y]}]
  puts [format "Scan ports centred at (%.1f, %.1f) um" [expr {$origin_x / $dbu}] [expr {$origin_y / $dbu}]]
}

# Within half a sector the flops go band by band, 3 um of distance from the
# ports a band, across the band in turn one way and the other, so that no link
# crosses the sector's width
proc serpentine {members inward} {
  set band [expr {3.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set bands {}
  foreach member $members {
    dict lappend bands [expr {int([lindex $member 1] / $band)}] $member
  }
  set order {}
  set turn 0
  foreach key [lsort -integer [expr {$inward ? "-decreasing" : "-increasing"}] [dict keys $bands]] {
    lappend order {*}[lsort -real [expr {$turn % 2 ? "-decreasing" : "-increasing"}] -index 0 [dict get $bands $key]]
    incr turn
  }
  return $order
}

set stripes {}
dict for {domain members} $flops {
  set count [dict get $share $domain]
  if {$scan_order eq "sector"} {
    set polar {}
    foreach member $members {
      lassign $member x y inst
      set dx [expr {$x - $origin_x}]
      set dy [expr {$y - $origin_y}]
      lappend polar [list [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}] $inst]
    }
    set members [lsort -real -index 0 $polar]
  } else {
    set members [lsort -integer -index 0 $members]
  }
  set size [expr {int(ceil(double([llength $members]) / $count))}]
  for {set i 0} {$i < $count} {incr i} {
    set stripe [lrange $members [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
    set half [expr {[llength $stripe] / 2}]
    if {$scan_order eq "sector"} {
      set out  [serpentine [lrange $stripe $half end] 0]
      set back [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1]
      set order [lmap member [concat $out $back] {lindex $member 2}]
    } else {
      set up   [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
      set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
      set order [lmap member [concat $up $down] {lindex $member 2}]
    }

    # A chain must not end on a synchronizer's first stage: those of the
    # reset generators and link resets, and of every two-flop synchronizer
    set last [expr {[llength $order] - 1}]
    for {set j $last} {$j > 0 && [string match *first_stage* [[lindex $order $last] getName]]} {incr j -1} {
      if {![string match *first_stage* [[lindex $order $j] getName]]} {
        set swap [lindex $order $j]
        lset order $j [lindex $order $last]
        lset order $last $swap
      }
    }
    if {[string match *first_stage* [[lindex $order $last] getName]]} {
      utl::error FLW 913 "Scan chain of $domain ends on synchronizer stage [[lindex $order $last] getName]."
    }

    # Chains take the ports in the order of their stripes from west to east,
    # or of their sectors from the south edge round to the west edge
    set key [expr {[tcl::mathop::+ {*}[lmap member $stripe {lindex $member 0}]] / double([llength $stripe])}]
    lappend stripes [list $key $domain $order]
  }
}
set stripes [lsort -real -index 0 $stripes]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set index 0
foreach stripe $stripes {
  lassign $stripe key domain order
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    set tie [$si getNet]
    $si disconnect
    remove_dead_drivers $tie
    $si connect $net

    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
      $qn connect $net
    }
  }

  set old [$scan_out getNet]
  $scan_out disconnect
  remove_dead_drivers $old
  $scan_out connect $net

  if {$scan_order eq "sector"} {
    puts [format "Scan chain %2d: %-4s %5d flops, sector at %.1f degrees" $index $domain [llength $order] \
      [expr {$key * 180.0 / acos(-1)}]]
  } else {
    puts [format "Scan chain %2d: %-4s %5d flops, stripe at x %.1f um" $index $domain [llength $order] [expr {$key / $dbu}]]
  }
  incr index
}
