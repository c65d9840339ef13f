# ==============================================================================
# read_sdc.tcl
# Standalone SDC read on the final netlist
# ==============================================================================

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

# Everything printed after this line is judged
puts "reading the constraints"
read_sdc $::env(VIEWS_SDC)
puts "constraints read"
