# ==============================================================================
# chem_h512_flow.sdc
# Place and route constraints of the derivative
# ==============================================================================

source [file join [file dirname [info script]] chem_flow.sdc]
source [file join [file dirname [info script]] chem_h512_transition.sdc]
