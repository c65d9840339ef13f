# ==============================================================================
# chem_1100_flow.sdc
# Place and route constraints of the 1.1 GHz grade
# ==============================================================================

set core_period 909.0
source [file join [file dirname [info script]] chem_flow.sdc]
