# ==============================================================================
# clock_gate_arcs.awk
# Clock gate arcs without their enable condition
# ==============================================================================

# The condition is blanked only on the arcs of GCLK, as sign-off does, and
# stays on the power groups and the CLK checks.
/^[ \t]*pin[ \t]*\(/ { pin = $0 }
/^[ \t]*(timing|internal_power|pin|cell|leakage_power)[ \t]*\(/ { group = $1 }
pin ~ /GCLK/ && group ~ /^timing/ && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { sub(/when : .*/, ""); print; next }
{ print }
