# ==============================================================================
# chem_1100_capture.sdc
# At-speed capture mode constraints of the 1.1 GHz grade
# ==============================================================================

set core_period 909.0
source [file join [file dirname [info script]] chem_capture.sdc]
