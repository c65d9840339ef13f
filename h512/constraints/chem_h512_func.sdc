# ==============================================================================
# chem_h512_func.sdc
# Functional mode constraints of the derivative
# ==============================================================================

source [file join [file dirname [info script]] chem_func.sdc]
source [file join [file dirname [info script]] chem_h512_transition.sdc]
