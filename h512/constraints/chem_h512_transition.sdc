# ==============================================================================
# chem_h512_transition.sdc
# Clock path transition limit of the derivative
# ==============================================================================

# Sign-off's 60 ps at the clock pins at TT, scaled to SS by the lowest
# transition ratio of the tree buffers (1.31, BUFx16f) and rounded down. One
# limit serves every corner, so SS binds.
set_max_transition -clock_path 78.0 [all_clocks]
