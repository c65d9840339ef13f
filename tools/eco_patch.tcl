# ==============================================================================
# eco_patch.tcl
# gatesyn synthesis of the Release 1.1 logic patch
# ==============================================================================

# Words: output folder
lassign $argv out
file mkdir $out

set_thread_count 4

# RVT cells at SS, with the base netlist's flip-flop and barred cells
set cells $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach family {SEQ INVBUF SIMPLE AO OA} {
  read_liberty [glob $cells/asap7sc7p5t_${family}_RVT_SS_nldm_*]
}
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFHQNx2_ASAP7_75t_* DFFHQNx3_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQNx*_ASAP7_75t_*
  SDFH*_ASAP7_75t_* SDFL*_ASAP7_75t_* ICG*
  *x1p*_ASAP7* *xp*_ASAP7*
}

read_rtl -top underflow_patch eco/underflow_patch.sv

# The patch's registers keep their names and polarity, one cell each, so that
# the layout ECO can name them after the 1.1 RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc eco/underflow_patch.sdc

synthesize
write_netlist -flat $out/underflow_patch.v
report_results > $out/results.rpt
