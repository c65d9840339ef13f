# ==============================================================================
# netlist.tcl
# Final netlist with and without physical-only cells
# ==============================================================================

read_db $::env(VIEWS_DB)

# Fill, decap and tap cells carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog $::env(VIEWS_NETLIST_PHYSICAL)
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
