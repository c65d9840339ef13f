# ==============================================================================
# chem_h512_capture.sdc
# At-speed capture mode constraints of the derivative
# ==============================================================================

source [file join [file dirname [info script]] chem_capture.sdc]
source [file join [file dirname [info script]] chem_h512_transition.sdc]
