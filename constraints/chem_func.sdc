# ==============================================================================
# chem_func.sdc
# Functional mode constraints of chem
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: the clock controllers pass the PLL clocks, the ring clock
# select passes clk_ring and the reset nets come from the synchronizers.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Ring, clk_ring
set ring [at_mean_arrival clk_ring]
set_input_delay  {*}$ring -max 5000.0 [get_ports ring_in_*]
set_input_delay  {*}$ring -min    0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 5000.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min    0.0 [get_ports ring_out_*]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set_input_delay 0.0 -clock clk_core -min [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_core -max [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_cnv  -min [get_ports rst_cnv_n]
set_input_delay 0.0 -clock clk_cnv  -max [get_ports rst_cnv_n]
set_input_delay 0.0 -clock clk_ring -min [get_ports rst_ring_n]
set_input_delay 0.0 -clock clk_ring -max [get_ports rst_ring_n]

# The reset ports are asynchronous, and with test_mode at 0 each reaches only
# the first stages of the plain two-flop synchronizers that read it: those of
# its own domain's generator and those of the lead side, on clk_core, of each
# link reset that serves its domain. Each port is bounded to one core period,
# which the minimum reset lengths of the specification count on, and its hold
# check is cut at those D pins alone. The clocks named in the input delays
# are only references, so the cut can lie inside one clock: a first stage that
# misses a change, by setup or by hold, takes it one edge later, which the edge
# counts of the specification (section 9.2) already allow. The reset nets
# behind the synchronizers are launched by registers of their own clocks and
# are timed as such.

# Core reset into its generator and both links
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins {u_rst_core.first_stage*/D u_link_fifo.first_stage*/D u_link_bridge.first_stage*/D}]
set_false_path -hold -from [get_ports rst_core_n] -to [get_pins {u_rst_core.first_stage*/D u_link_fifo.first_stage*/D u_link_bridge.first_stage*/D}]

# Converter reset into its generator and the FIFO link
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_cnv_n] -to [get_pins {u_rst_cnv.first_stage*/D u_link_fifo.first_stage*/D}]
set_false_path -hold -from [get_ports rst_cnv_n] -to [get_pins {u_rst_cnv.first_stage*/D u_link_fifo.first_stage*/D}]

# Ring reset into its generator and the bridge link
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_ring_n] -to [get_pins {u_rst_ring.first_stage*/D u_link_bridge.first_stage*/D}]
set_false_path -hold -from [get_ports rst_ring_n] -to [get_pins {u_rst_ring.first_stage*/D u_link_bridge.first_stage*/D}]
