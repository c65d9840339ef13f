# ==============================================================================
# pdn_check.tcl
# Supply connection check after the grid is built
# ==============================================================================

set block [ord::get_db_block]

# Every supply pin of every instance on its net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr open
    }
  }
}
if {$open > 0} {
  utl::error FLW 909 "$open supply pins are not connected."
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
