# ==============================================================================
# chem_shift.sdc
# Scan shift mode constraints of chem
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift: every register runs on clk_test through the clock controllers' muxes
# and the ring clock select, and the PLL clocks reach only the controllers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# In test mode the reset ports bypass the synchronizers and drive the reset
# nets directly. The tester pulses them only on entry to test mode, before the
# chains are loaded, and holds them high through every shift and capture, so
# they are constants here like test_mode and scan_en.
set_case_analysis 1 [get_ports {rst_core_n rst_cnv_n rst_ring_n}]

source [file join [file dirname [info script]] chem_common.sdc]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Converter and ring, clk_test
set test [at_mean_arrival clk_test]
set_input_delay  {*}$test -max 5000.0 [get_ports {cnv_rx_* ring_in_*}]
set_input_delay  {*}$test -min    0.0 [get_ports {cnv_rx_* ring_in_*}]
set_output_delay {*}$test -max 5000.0 [get_ports {cnv_tx_* ring_out_*}]
set_output_delay {*}$test -min    0.0 [get_ports {cnv_tx_* ring_out_*}]

# Scan, clk_test
set_input_delay  {*}$test -max 5000.0 [get_ports scan_in*]
set_input_delay  {*}$test -min    0.0 [get_ports scan_in*]
set_output_delay {*}$test -max 5000.0 [get_ports scan_out*]
set_output_delay {*}$test -min    0.0 [get_ports scan_out*]
