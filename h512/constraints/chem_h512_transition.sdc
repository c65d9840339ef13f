# ==============================================================================
# chem_h512_transition.sdc
# Clock path transition limit of the derivative
# ==============================================================================

# Sign-off's 60 ps at the clock pins at TT, scaled to SS by the tree buffers'
# transition ratio (1.31 to 1.41) and rounded down. One limit serves every
# corner, so SS binds.
set_max_transition -clock_path 80.0 [all_clocks]
