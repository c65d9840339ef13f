# ==============================================================================
# chem_flow.sdc
# Place and route constraints of chem, all modes at once
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# test_mode and scan_en stay free, so that repair sees the functional, shift
# and capture paths together, scan paths included.
source [file join [file dirname [info script]] chem_common.sdc]

# clk_test and the functional clocks meet only at the clock controllers' muxes
# and the ring clock select, which never pass both at once.
set_clock_groups -physically_exclusive -group [get_clocks clk_test] -group [get_clocks {clk_core clk_cnv clk_ring}]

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

# Ring, clk_ring
set ring [at_mean_arrival clk_ring]
set_input_delay  {*}$ring -max 5000.0 [get_ports ring_in_*]
set_input_delay  {*}$ring -min    0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 5000.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min    0.0 [get_ports ring_out_*]

# Test and scan, clk_test
set test [at_mean_arrival clk_test]
set_input_delay  {*}$test -max 5000.0 [get_ports {test_mode scan_en scan_in*}]
set_input_delay  {*}$test -min    0.0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$test -max 5000.0 [get_ports scan_out*]
set_output_delay {*}$test -min    0.0 [get_ports scan_out*]

# Functional ports in shift, where their registers run on clk_test. The ring
# registers sit behind the ring clock select, later than the mean clk_test
# arrival, so without these the repair never sees the shift hold paths that
# the shift mode then judges.
set_input_delay  {*}$test -max 5000.0 -add_delay [get_ports {cnv_rx_* ring_in_*}]
set_input_delay  {*}$test -min    0.0 -add_delay [get_ports {cnv_rx_* ring_in_*}]
set_output_delay {*}$test -max 5000.0 -add_delay [get_ports {cnv_tx_* ring_out_*}]
set_output_delay {*}$test -min    0.0 -add_delay [get_ports {cnv_tx_* ring_out_*}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set_input_delay 0.0 -clock clk_core -min [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_core -max [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_cnv  -min [get_ports rst_cnv_n]
set_input_delay 0.0 -clock clk_cnv  -max [get_ports rst_cnv_n]
set_input_delay 0.0 -clock clk_ring -min [get_ports rst_ring_n]
set_input_delay 0.0 -clock clk_ring -max [get_ports rst_ring_n]

# With test_mode free the reset ports reach, besides the synchronizer first
# stages that func bounds, every reset net through the test bypass, which the
# test modes hold at 1. Timed to the ports' clocks, the converter port would
# meet clk_core edges 0.5 ps apart and hold would be padded where no mode
# times it, so every path from the ports is bounded to one core period here,
# as func bounds the first stages, and none keeps a hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_cnv_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cnv_n rst_ring_n}]
