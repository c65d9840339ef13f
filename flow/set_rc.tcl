# ==============================================================================
# set_rc.tcl
# Wire estimates: the platform's, clock wires on M5
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, where the tree is routed on M5
# and above at 19 ohm/um
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis of
# the final report. Values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
