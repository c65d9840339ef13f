# ==============================================================================
# chem_1100.toml
# Sign-off configuration of the 1.1 GHz grade of the slice
# ==============================================================================

include = "signoff/chem_1100.limits.toml"
name    = "chem_1100"

# The 1.1 GHz grade: Release 1.1's RTL, bench and constraints (make
# eco-source) at a core period of 909 ps, a layout of its own from synthesis
design  = "build/eco/source/design.json"

[files]
synth = "build/chem_1100/synth/chem.v"
def   = "build/flow/results/asap7/chem/chem_1100/6_final.def"
gds   = "build/flow/results/asap7/chem/chem_1100/6_final.gds"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The power and the drop take their activity from the workload run at the
# grade's core period. The bench reads the first +period_ns that it is given,
# so this one comes ahead of the 1 ns that sign-off adds from the design
# description. The other runs stay at 1 ns, since the released bench sets the
# converter clocks of its capacity and overflow runs for a 1 ns core.
[power]
workload = "+test=workload +seed=1 +period_ns=0.909"

# ------------------------------------------------------------------------------
# Outline against Release 1.1
# ------------------------------------------------------------------------------

# The grade drops into the place of the 1.0 GHz part on the chip: the same L
# outline, pins, pin order and ports
[frozen]
start  = "build/flow/results/asap7/chem/eco/6_final.def"
keep   = ["pins", "pin_order", "outline", "ports"]
reason = "the grade replaces the 1.0 GHz part in the same place on the chip"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/eco/source/constraints/chem_1100_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/source/constraints/chem_1100_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["build/eco/source/constraints/chem_1100_capture.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# ------------------------------------------------------------------------------
# Test and scan port budgets
# ------------------------------------------------------------------------------

# Scan data, from and to the chip's test pins, which lie as far away as the
# ring neighbours, so half of the clk_test period is left outside. The scan
# ports carry data only in shift and are judged there alone.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 5.0]

# Test controls, driven by the tester on clk_test. The reset ports count among
# them in test mode. test_double_pulse has none: it is static through capture
# and bounded to one core period.
[[timing.port]]
name      = ["test_mode", "scan_en", "rst_core_n", "rst_cnv_n", "rst_ring_n"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 5.0]

# Functional ports in shift, where every register runs on clk_test
[[timing.port]]
name      = ["cnv_rx_*", "ring_in_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = ["cnv_tx_*", "ring_out_*"]
modes     = ["shift"]
output_ns = [0.0, 5.0]

# ------------------------------------------------------------------------------
# Inserted test logic
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched, and the clock gates' test enables joined to scan_en, after placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from     = ["u_ingress_fifo.publish_gray*", "u_ingress_fifo.read_gray*", "u_egress_fifo.publish_gray*", "u_egress_fifo.read_gray*"]
gated_by = ["u_link_fifo.lead_clear_n", "u_link_fifo.follow_clear_n"]
reason   = "FIFO pointers are Gray coded and move one entry per clock, so one bit changes at a time into each two-flop synchronizer, which its side's link clear resets once both sides have stopped"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress_fifo.storage*", "u_egress_fifo.storage*"]
reason = "FIFO words are written before their pointer is published and read only under the synchronized pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cnv_ingress.drop_gray*", "u_cnv_ingress.tag_error_gray*", "u_cnv_transmit.underflow_gray*"]
reason = "the converter drop, tag error and transmit underflow counts are Gray coded and read in the core through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from     = ["u_reg_bridge.request_toggle*", "u_reg_bridge.response_toggle*"]
gated_by = ["u_link_bridge.lead_clear_n", "u_link_bridge.follow_clear_n"]
reason   = "the register bridge hands each request and response over by a toggle into a two-flop synchronizer, which its side's link clear resets once both sides have stopped"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.request_write*", "u_reg_bridge.request_address*", "u_reg_bridge.request_wdata*",
          "u_reg_bridge.response_data*", "u_reg_bridge.response_status*", "u_reg_bridge.response_active_bank*",
          "u_reg_bridge.response_pending*"]
reason = "the bridge holds request and response words stable while the toggles differ and takes them on the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_fifo.request*", "u_link_fifo.acknowledge*", "u_link_bridge.request*", "u_link_bridge.acknowledge*"]
to     = ["u_link_fifo.u_request_sync.first_stage*", "u_link_fifo.u_acknowledge_sync.first_stage*",
          "u_link_bridge.u_request_sync.first_stage*", "u_link_bridge.u_acknowledge_sync.first_stage*"]
reason = "each link reset hands its stop over by a request held until acknowledged and an acknowledge held until the request falls, each one bit into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cnv_n", "rst_ring_n"]
to     = ["u_rst_core.first_stage*", "u_rst_cnv.first_stage*", "u_rst_ring.first_stage*",
          "u_link_fifo.first_stage*", "u_link_bridge.first_stage*"]
modes  = ["func"]
reason = "each raw reset reaches only the first stages of plain two-flop synchronizers, in its domain's generator and in the lead side of each link reset that serves its domain"

[[crossing]]
scheme = "static"
from   = ["test_double_pulse"]
reason = "the tester sets the pulse count during shift and holds it through capture, before the clock controllers read it"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
reason = "every sign-off mode holds scan_en; its fall reaches each clock controller only through a two-flop synchronizer on the PLL clock, and its fan-out reaches every scan and test enable of the PLL domains before the first capture pulse, as the own capture enable check times at every corner"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The committed abstract and timing models must equal the ones that make views
# builds from the routed layout, so that the hand-off matches the signed-off
# layout

[[rebuilt]]
committed = "views/chem_1100.lef"
built     = "build/chem_1100/views/chem_1100.lef"

[[rebuilt]]
committed = "views/chem_1100_func_SS.lib"
built     = "build/chem_1100/views/chem_1100_func_SS.lib"

[[rebuilt]]
committed = "views/chem_1100_func_FF.lib"
built     = "build/chem_1100/views/chem_1100_func_FF.lib"

[[rebuilt]]
committed = "views/chem_1100_shift_SS.lib"
built     = "build/chem_1100/views/chem_1100_shift_SS.lib"

[[rebuilt]]
committed = "views/chem_1100_shift_FF.lib"
built     = "build/chem_1100/views/chem_1100_shift_FF.lib"

[[rebuilt]]
committed = "views/chem_1100_capture_SS.lib"
built     = "build/chem_1100/views/chem_1100_capture_SS.lib"

[[rebuilt]]
committed = "views/chem_1100_capture_FF.lib"
built     = "build/chem_1100/views/chem_1100_capture_FF.lib"
