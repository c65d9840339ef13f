# ==============================================================================
# chem_1100_func.sdc
# Functional mode constraints of the 1.1 GHz grade
# ==============================================================================

set core_period 909.0
source [file join [file dirname [info script]] chem_func.sdc]
