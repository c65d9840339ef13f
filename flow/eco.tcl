# ==============================================================================
# eco.tcl
# Timing repair on the routed layout with sign-off parasitics
# ==============================================================================

# The routed layout as the final report left it, timed in one sign-off mode
# with the parasitics that sign-off extracted, one file a corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

foreach {corner file} {slow SS fast FF} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$file.spef
}

set block [ord::get_db_block]
puts "ECO in mode [file rootname [file tail $::env(ECO_SDC)]], before:"
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Only new and resized cells may move: the rest are locked for the
# legalization and placed again after it
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The tool's own options come from ECO_REPAIR_ARGS (tools/flow.mk)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_REPAIR_ARGS) -verbose

# The locked cells may not make room, so new cells find sites near them
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of new or resized cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing, fill and results
# ------------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Database and DEF are written before extraction, which drops the router's
# patches. The DEF has no routing obstructions, as the final report's.
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# Extracted afresh, and read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
puts "ECO, after:"
report_worst_slack -max
report_worst_slack -min
