# ==============================================================================
# chem_common.sdc
# Clocks, electrical limits, derates and crossings of chem
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The core period of the speed grade. A grade's own constraints set it before
# they source the mode's file, and without one this is the 1.0 GHz part. Every
# bound of one core period below follows it, as does the core's setup
# uncertainty of 3%, rounded up to 0.1 ps.
if {![info exists core_period]} {
  set core_period 1000.0
}
set core_setup_uncertainty [expr {ceil(0.3 * $core_period) / 10.0}]

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cnv  -period  2034.5 [get_ports clk_cnv]
create_clock -name clk_ring -period 10000.0 [get_ports clk_ring]
create_clock -name clk_test -period 10000.0 [get_ports clk_test]

# Uncertainty
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup  61.1 [get_clocks clk_cnv]
set_clock_uncertainty -setup 300.0 [get_clocks clk_ring]
set_clock_uncertainty -setup 300.0 [get_clocks clk_test]
set_clock_uncertainty -hold    8.0 [all_clocks]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_cnv clk_ring clk_test}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

set_load 15.0 [get_ports ring_out_*]
set_load  4.0 [get_ports cnv_tx_*]
set_load 10.0 [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

# On-chip variation, cells and nets
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Memories with a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# ------------------------------------------------------------------------------
# Pulse count
# ------------------------------------------------------------------------------

set_input_delay 0.0 -clock clk_test -min [get_ports test_double_pulse]
set_input_delay 0.0 -clock clk_test -max [get_ports test_double_pulse]

# The tester sets test_double_pulse during shift and holds it through capture,
# and only the clock controllers read it, on their own fast clocks, so it is
# bounded to one core period rather than timed to clk_test. Those registers run
# on the PLL clocks in every mode, so its hold cut never lies inside one clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports test_double_pulse]
set_false_path -hold -from [get_ports test_double_pulse]

# ------------------------------------------------------------------------------
# Converter crossings, clk_cnv and clk_core
# ------------------------------------------------------------------------------

# Each crossing is bounded and its hold check cut from its launching registers
# to the D pins of its receiving registers alone, so that the scan path into
# SI of the same flip-flops keeps its setup and hold checks. In shift both ends
# run on clk_test and the hold cut lies inside one clock. It removes no needed
# check there: scan_en is held at 1 by case analysis, so every scan flip-flop
# samples SI and never D, and a D pin check in shift times no path that can
# change a register, while every shift path ends on SI and keeps its checks.

# Ingress write pointer, Gray coded, into its two-flop synchronizer. One core
# period keeps the skew between its bits below the shorter clock period.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_ingress_fifo.publish_gray*] -to [get_pins u_ingress_fifo.u_publish_sync.first_stage*/D]
set_false_path -hold -from [get_cells u_ingress_fifo.publish_gray*] -to [get_pins u_ingress_fifo.u_publish_sync.first_stage*/D]

# Ingress read pointer, Gray coded, back to the converter side
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_ingress_fifo.read_gray*] -to [get_pins u_ingress_fifo.u_read_sync.first_stage*/D]
set_false_path -hold -from [get_cells u_ingress_fifo.read_gray*] -to [get_pins u_ingress_fifo.u_read_sync.first_stage*/D]

# Ingress words are written before the pointer that publishes them, which the
# core sees only through two synchronizer stages, so a word read is stable.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_ingress_fifo.storage*] -to [get_pins u_ingress_fifo.rd_data*/D]
set_false_path -hold -from [get_cells u_ingress_fifo.storage*] -to [get_pins u_ingress_fifo.rd_data*/D]

# Egress write pointer, Gray coded, into the converter side
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_egress_fifo.publish_gray*] -to [get_pins u_egress_fifo.u_publish_sync.first_stage*/D]
set_false_path -hold -from [get_cells u_egress_fifo.publish_gray*] -to [get_pins u_egress_fifo.u_publish_sync.first_stage*/D]

# Egress read pointer, Gray coded, back to the core side
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_egress_fifo.read_gray*] -to [get_pins u_egress_fifo.u_read_sync.first_stage*/D]
set_false_path -hold -from [get_cells u_egress_fifo.read_gray*] -to [get_pins u_egress_fifo.u_read_sync.first_stage*/D]

# Egress words are read only under the synchronized pointer, so one period of
# the reading clock bounds them.
set_max_delay 2034.5 -ignore_clock_latency -from [get_cells u_egress_fifo.storage*] -to [get_pins u_egress_fifo.rd_data*/D]
set_false_path -hold -from [get_cells u_egress_fifo.storage*] -to [get_pins u_egress_fifo.rd_data*/D]

# Drop and tag error counts are Gray coded in the converter domain and
# synchronized in the core registers, one bit changing at a time.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_cnv_ingress.drop_gray*] -to [get_pins u_core_regs.u_drop_sync.first_stage*/D]
set_false_path -hold -from [get_cells u_cnv_ingress.drop_gray*] -to [get_pins u_core_regs.u_drop_sync.first_stage*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_cnv_ingress.tag_error_gray*] -to [get_pins u_core_regs.u_tag_error_sync.first_stage*/D]
set_false_path -hold -from [get_cells u_cnv_ingress.tag_error_gray*] -to [get_pins u_core_regs.u_tag_error_sync.first_stage*/D]

# FIFO link reset handshake. The request, raised on the core side, and the
# acknowledge, raised on the converter side, each stay high until the other
# side has seen them, and each reaches the other side through a two-flop
# synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_link_fifo.request*] -to [get_pins u_link_fifo.u_request_sync.first_stage*/D]
set_false_path -hold -from [get_cells u_link_fifo.request*] -to [get_pins u_link_fifo.u_request_sync.first_stage*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_link_fifo.acknowledge*] -to [get_pins u_link_fifo.u_acknowledge_sync.first_stage*/D]
set_false_path -hold -from [get_cells u_link_fifo.acknowledge*] -to [get_pins u_link_fifo.u_acknowledge_sync.first_stage*/D]

# ------------------------------------------------------------------------------
# Register bridge crossings, ring side and clk_core
# ------------------------------------------------------------------------------

# These end on D pins too, and hold in shift for the same reason.

# Request toggle into the core synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_reg_bridge.request_toggle*] -to [get_pins u_reg_bridge.u_request_sync.first_stage*/D]
set_false_path -hold -from [get_cells u_reg_bridge.request_toggle*] -to [get_pins u_reg_bridge.u_request_sync.first_stage*/D]

# The held request is stable from before the toggle flips until the response
# returns, and the core takes it only after the synchronized toggle.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_reg_bridge.request_write* u_reg_bridge.request_address* u_reg_bridge.request_wdata*}] -to [get_pins u_reg_bridge.core_request_*/D]
set_false_path -hold -from [get_cells {u_reg_bridge.request_write* u_reg_bridge.request_address* u_reg_bridge.request_wdata*}] -to [get_pins u_reg_bridge.core_request_*/D]

# Response toggle into the ring side synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_reg_bridge.response_toggle*] -to [get_pins u_reg_bridge.u_response_sync.first_stage*/D]
set_false_path -hold -from [get_cells u_reg_bridge.response_toggle*] -to [get_pins u_reg_bridge.u_response_sync.first_stage*/D]

# The held response, with the bank state, is stable while the toggles differ,
# and the ring node reads it only on the synchronized toggle.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_reg_bridge.response_data* u_reg_bridge.response_status* u_reg_bridge.response_active_bank* u_reg_bridge.response_pending*}] -to [get_pins u_ring_node.*/D]
set_false_path -hold -from [get_cells {u_reg_bridge.response_data* u_reg_bridge.response_status* u_reg_bridge.response_active_bank* u_reg_bridge.response_pending*}] -to [get_pins u_ring_node.*/D]

# Bridge link reset handshake, the same scheme between the core side and the
# ring side
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_link_bridge.request*] -to [get_pins u_link_bridge.u_request_sync.first_stage*/D]
set_false_path -hold -from [get_cells u_link_bridge.request*] -to [get_pins u_link_bridge.u_request_sync.first_stage*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_link_bridge.acknowledge*] -to [get_pins u_link_bridge.u_acknowledge_sync.first_stage*/D]
set_false_path -hold -from [get_cells u_link_bridge.acknowledge*] -to [get_pins u_link_bridge.u_acknowledge_sync.first_stage*/D]
