# ==============================================================================
# chem_capture.sdc
# At-speed capture mode constraints of chem
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Capture: the clock controllers pass one or two PLL pulses to the core and
# converter registers and the ring registers run on clk_test.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The reset ports bypass the synchronizers in test mode. The tester holds them
# high from before the first shift through every capture, so they are
# constants here as in shift.
set_case_analysis 1 [get_ports {rst_core_n rst_cnv_n rst_ring_n}]

# The scan chains carry data only in shift. Outside it the tester holds
# scan_in low and does not strobe scan_out, so both are held as constants.
set_case_analysis 0 [get_ports scan_in*]
set_case_analysis 0 [get_ports scan_out*]

source [file join [file dirname [info script]] chem_common.sdc]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Converter receive and transmit, clk_cnv
set cnv [at_mean_arrival clk_cnv]
set_input_delay  {*}$cnv -max  712.1 [get_ports cnv_rx_*]
set_input_delay  {*}$cnv -min    0.0 [get_ports cnv_rx_*]
set_output_delay {*}$cnv -max  813.8 [get_ports cnv_tx_*]
set_output_delay {*}$cnv -min    0.0 [get_ports cnv_tx_*]

# Ring, clk_test
set test [at_mean_arrival clk_test]
set_input_delay  {*}$test -max 5000.0 [get_ports ring_in_*]
set_input_delay  {*}$test -min    0.0 [get_ports ring_in_*]
set_output_delay {*}$test -max 5000.0 [get_ports ring_out_*]
set_output_delay {*}$test -min    0.0 [get_ports ring_out_*]
