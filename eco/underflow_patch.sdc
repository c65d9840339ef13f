# ==============================================================================
# underflow_patch.sdc
# Clocks and budgets of the underflow logic patch
# ==============================================================================

# Each side of the patch lies between registers of its own clock; the inputs
# come from 1.0 registers, and the patched response bits feed one
create_clock -name clk_cnv  -period 2034.5 [get_ports cnv_clk]
create_clock -name clk_core -period 1000.0 [get_ports core_clk]

set_input_delay  150.0 -clock clk_cnv  [get_ports {running_n running_next transmit_reset}]
set_input_delay  150.0 -clock clk_core [get_ports {regs_reset bridge_stopped request_* outstanding_n ring_ack_n access_busy_n}]
set_input_delay  500.0 -clock clk_core [get_ports {response_next[*]}]
set_output_delay 100.0 -clock clk_core [get_ports response_next_patched*]

# The Gray count crosses to clk_core through the synchronizer, bounded in the
# block's own constraints
set_clock_groups -asynchronous -group clk_cnv -group clk_core
