# ==============================================================================
# chem_h512_shift.sdc
# Scan shift mode constraints of the derivative
# ==============================================================================

source [file join [file dirname [info script]] chem_shift.sdc]
source [file join [file dirname [info script]] chem_h512_transition.sdc]
