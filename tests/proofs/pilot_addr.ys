# ==============================================================================
# pilot_addr.ys
# Induction that the pilot address mutant changes no request
# ==============================================================================

read_slang rtl/pilot_corr.sv --top pilot_corr_shadow
proc
memory
async2sync
dffunmap
opt -fast
sat -verify -tempinduct -prove addr_differs 0 -set-init-zero -maxsteps 4 pilot_corr_shadow
