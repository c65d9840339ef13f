# ==============================================================================
# eco_function.tcl
# Release 1.1 logic patch and spare cells on the 1.0 layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set log   [open $::env(ECO_RECORD) w]

# ------------------------------------------------------------------------------
# Base layout
# ------------------------------------------------------------------------------

# Every cell of the base with its place, to show afterwards that none moved
set base {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set registers [regsub {\$.*$} [$inst getName] ""] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 940 "No register $name in the base layout."
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 941 "[$inst getName]/$pin has no net."
  }
  return $net
}

# The base netlist selects each unit's reset and stop for test mode in one
# OA21 on the control register's QN, whose output is the control, active high
proc test_select {inst} {
  set found {}
  foreach iterm [[pin_net $inst QN] getITerms] {
    if {[$iterm isInputSignal] && [string match OA21x* [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 942 "No single test-mode select on [$inst getName]."
  }
  return [pin_net [lindex $found 0] Y]
}

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Patch boundary
# ------------------------------------------------------------------------------

source $::env(ECO_PATCH)

set running [register u_cnv_transmit.running]
set bound [dict create \
  running_n       [pin_net $running QN] \
  running_next    [pin_net $running D] \
  transmit_reset  [test_select [register u_rst_pipe_cnv_transmit.copy]] \
  regs_reset      [test_select [register u_rst_pipe_core_regs.copy]] \
  bridge_stopped  [test_select [register u_link_bridge.lead_run]] \
  request_valid_n [pin_net [register u_reg_bridge.core_request_valid] QN] \
  request_write_n [pin_net [register u_reg_bridge.core_request_write] QN] \
  outstanding_n   [pin_net [register u_reg_bridge.outstanding] QN] \
  ring_ack_n      [pin_net [register u_cal_mem.ring_ack] QN] \
  access_busy_n   [pin_net [register u_core_regs.access_busy] QN]]
for {set bit 0} {$bit < 9} {incr bit} {
  dict set bound "request_address_n\[$bit\]" [pin_net [register "u_reg_bridge.core_request_address\\\[$bit\\\]"] QN]
}

# The patched response bits take the place of the old ones at the D pins
set touched {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [register "u_reg_bridge.response_data\\\[[expr {24 + $bit}]\\\]"]
  set old [pin_net $flop D]
  set new [odb::dbNet_create $block "eco_underflow_response_data_[expr {24 + $bit}]"]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $new
  dict set bound "response_next\[$bit\]" $old
  dict set bound "response_next_patched\[$bit\]" $new
  dict set touched [$old getName] $old
}

# ------------------------------------------------------------------------------
# Patch cells
# ------------------------------------------------------------------------------

# Registers take the names of the Release 1.1 RTL, with the database's
# escaped brackets, and become scan flops
set register_paths {
  underflow_count    u_cnv_transmit.underflow_count
  underflow_gray     u_cnv_transmit.underflow_gray
  first_stage        u_core_regs.u_underflow_sync.first_stage
  q                  u_core_regs.u_underflow_sync.q
  tx_underflow_count u_core_regs.tx_underflow_count
}

set added {}
set flops {}
foreach cell $patch_cells {
  lassign $cell name master pins
  if {[string match DFFHQN* $master]} {
    if {![regexp {^(\w+)(\[\d+\])\$} $name -> register index]} {
      utl::error FLW 943 "Unexpected register name $name."
    }
    set name "[dict get $register_paths $register][string map {\[ \\\[ \] \\\]} $index]\$_DFF_P_"
    set master SDFHx1_ASAP7_75t_R
  } else {
    set name "eco_underflow$name"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 944 "Cell $name ($master) could not be made."
  }
  lappend added $inst
  foreach {pin net_name} $pins {
    if {$net_name in {cnv_clk core_clk}} {
      dict set flops [$inst getName] [expr {$net_name eq "cnv_clk" ? "cnv" : "core"}]
      continue
    }
    if {[dict exists $bound $net_name]} {
      set net [dict get $bound $net_name]
    } else {
      set net [$block findNet "eco_underflow$net_name"]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_underflow$net_name"]
      }
    }
    [$inst findITerm $pin] connect $net
  }
}
puts $log "function cells added: [llength $added], [dict size $flops] of them flip-flops"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] spares.tcl]
puts $log "spare groups: $group, spare cells with their tie cells: [llength $spares]"

# ------------------------------------------------------------------------------
# Placement of the patch
# ------------------------------------------------------------------------------

# Each patch cell starts at the mean of the base pins on its nets, then moves
# to the mean of all its neighbours a few times, clocks left out; the
# legalizer then takes the nearest free sites
proc net_points {net skip} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $skip && [$inst getPlacementStatus] ne "NONE"} {
      lappend points [$inst getLocation]
    }
  }
  return $points
}

foreach inst $added {
  $inst setLocation 0 0
}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $added {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach point [net_points $net $inst] {
        lappend points $point
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set sx 0
    set sy 0
    foreach point $points {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    $inst setLocation [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $base [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Clocks of the new flip-flops
# ------------------------------------------------------------------------------

# A leaf net qualifies when it reaches its clock controller through buffers
# alone, with no clock gate, since the count registers load every cycle
set clock_source {}
proc clock_domain {net} {
  set visited {}
  set domain ""
  while {$net ne "NULL"} {
    if {[dict exists $::clock_source [$net getName]]} {
      set domain [dict get $::clock_source [$net getName]]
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
    set master [[$driver getMaster] getName]
    if {[string match "u_occ_core*" [$driver getName]]} {
      set domain core
      break
    }
    if {[string match "u_occ_cnv*" [$driver getName]]} {
      set domain cnv
      break
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      break
    }
    set net [pin_net $driver A]
  }
  foreach name $visited {
    dict set ::clock_source $name $domain
  }
  return $domain
}

set candidates {cnv {} core {}}
foreach inst [$block getInsts] {
  if {![dict exists $base [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [pin_net $inst CLK]]
  if {$domain ne ""} {
    dict lappend candidates $domain $inst
  }
}

proc nearest {inst others} {
  lassign [$inst getLocation] x y
  set best ""
  set distance 0
  foreach other $others {
    lassign [$other getLocation] ox oy
    set d [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $other
      set distance $d
    }
  }
  return $best
}

# No leaf takes more than four new sinks, so that its slew stays near the
# tree's own: with all 16 converter flip-flops on one leaf the slew at its
# pins rose from 37 to 55 ps at TT, against the 60 ps limit
set leaf_limit 4
set new_on_leaf {}
dict for {name domain} $flops {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set ranked {}
  foreach other [dict get $candidates $domain] {
    lassign [$other getLocation] ox oy
    lappend ranked [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  set leaf ""
  foreach pair [lsort -integer -index 0 $ranked] {
    set net [pin_net [lindex $pair 1] CLK]
    if {![dict exists $new_on_leaf [$net getName]] || [dict get $new_on_leaf [$net getName]] < $leaf_limit} {
      set leaf $net
      break
    }
  }
  dict incr new_on_leaf [$leaf getName]
  [$inst findITerm CLK] connect $leaf
  dict set touched [$leaf getName] $leaf
  puts $log "clock: $name on [$leaf getName]"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chains are traced from the scan inputs through buffers and inverters. Each
# new flip-flop goes in front of the nearest flip-flop of its domain on a
# chain that has room: no chain grows past the longest base chain by more
# than its share of the new flip-flops, which keeps the longest chain near
# 1.09 times the mean, under the limit of 1.1.
proc next_scan_flop {net} {
  set todo [list $net]
  set found {}
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_of {}
set lengths {}
set chain 0
foreach bterm [lsort [lmap term [$block getBTerms] {$term getName}]] {
  if {![string match scan_in* $bterm]} {
    continue
  }
  set net [[$block findBTerm $bterm] getNet]
  set length 0
  while {1} {
    set next [next_scan_flop $net]
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    dict set chain_of [$flop getName] $chain
    incr length
    set net [pin_net $flop QN]
  }
  dict set lengths $chain $length
  incr chain
}
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set room [expr {$longest + int(ceil(double([dict size $flops]) / [dict size $lengths]))}]
puts $log "scan: [dict size $lengths] chains, [expr [join [dict values $lengths] +]] flops, longest $longest, longest allowed $room"

dict for {name domain} $flops {
  set inst [$block findInst $name]
  set open {}
  foreach other [dict get $candidates $domain] {
    set other_chain [dict get $chain_of [$other getName]]
    if {[dict get $lengths $other_chain] < $room} {
      lappend open $other
    }
  }
  set follower [nearest $inst $open]
  set chain [dict get $chain_of [$follower getName]]
  set shift_in [pin_net $follower SI]
  [$follower findITerm SI] disconnect
  [$follower findITerm SI] connect [pin_net $inst QN]
  [$inst findITerm SI] connect $shift_in
  [$inst findITerm SE] connect [pin_net $follower SE]
  dict incr lengths $chain
  dict set chain_of $name $chain
  foreach net [list $shift_in [pin_net $follower SE]] {
    dict set touched [$net getName] $net
  }
  puts $log "scan: $name ahead of [$follower getName], chain $chain"
}
puts $log "scan lengths: [dict values $lengths]"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Nets of every new cell, and the base nets whose pins changed, lose their
# wires and are routed again. Every other wire stays.
foreach inst [$block getInsts] {
  if {[dict exists $base [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts $log "nets to route: [dict size $touched], of them base nets with wires removed: $rerouted"

# Every other routed net is held as a special net, whose wires the router
# neither reroutes nor moves. A held net that the router finds too close to a
# new cell or wire is released and may move in the next round. Markers
# between a port and the die's notch are the router's own (runs/03) and
# release nothing.
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
    $net setSpecial
    dict set held [$net getName] $net
  }
}
global_route -end_incremental

set report $::env(REPORTS_DIR)/6_eco_function_drc.rpt
set released {}
for {set round 1} {$round <= 6} {incr round} {
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  set stream [open $report]
  set release {}
  set open 0
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*srcs:\s+(\S+)\s+(\S+)} $line -> first second]} {
      continue
    }
    if {[string match obstruction* $first] || [string match obstruction* $second]} {
      continue
    }
    incr open
    foreach source [list $first $second] {
      if {[regexp {^net:(.*)$} $source -> name] && [dict exists $held $name]} {
        dict set release $name 1
      }
    }
  }
  close $stream
  puts $log "route round $round: $open markers between wires and cells"
  if {$open == 0} {
    break
  }

  # Markers that no release clears are left to a last round with every net free
  if {[dict size $release] == 0} {
    foreach name [dict keys $held] {
      dict set release $name 1
    }
  }
  foreach name [dict keys $release] {
    [dict get $held $name] clearSpecial
    dict unset held $name
    lappend released $name
  }
  puts $log "route round $round: released [dict size $release] held nets"
}
foreach net [dict values $held] {
  $net clearSpecial
}
puts $log "held nets released to the router: [llength $released] (all, when a round released none)"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

for {set index 0} {$index < $group} {incr index} {
  lassign [[$block findInst "eco_spare_${index}_tie"] getLocation] x y
  puts $log [format "spare group %d: tie cell at (%.3f, %.3f) um" $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set moved 0
set removed 0
dict for {name record} $base {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    puts $log "removed: $name"
    continue
  }
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $record} {
    incr moved
    puts $log "changed: $name $record"
  }
}
puts $log "base cells moved or resized: $moved, removed: $removed, fill aside"
close $log

# The constraints as the tree-built flow reads them, for the final report,
# read once the new registers exist
write_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
