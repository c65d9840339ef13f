# ==============================================================================
# global_route_pre.tcl
# Routing layers for signals and clocks
# ==============================================================================

# Signals on M2 to M7 (M1 only inside the cells), clocks on M5 to M7, nothing
# above M7, where the supply pins lie
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock nets under a non-default rule, as the tree left them
set ruled 0
set clocks 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clocks
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ruled
  }
}
puts "Clock nets: $clocks, $ruled under a non-default rule"
