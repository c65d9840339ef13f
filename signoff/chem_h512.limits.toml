# ==============================================================================
# chem_h512.limits.toml
# Sign-off limits of the 512-vector history derivative of Llanes-CHEM
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# Macro power for the drop analysis, per macro (four history macros)
[power.macro_mw]
fakeram_256x128   = 12.0
fakeregfile_32x46 = 2.0
fakeram7_128x64   = 1.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func", "shift", "capture"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk_cnv"]
modes          = ["func", "shift", "capture"]
period_ns      = 2.0345
uncertainty_ns = [0.008, 0.0611]

[[timing.clock]]
name           = ["clk_ring"]
modes          = ["func", "shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = ["clk_test"]
modes          = ["func", "shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Converter receive, PHY adjacent
[[timing.port]]
name      = ["cnv_rx_*"]
modes     = ["func", "capture"]
input_pct = [0.0, 35.0]

# Converter transmit, PHY adjacent
[[timing.port]]
name       = ["cnv_tx_*"]
modes      = ["func", "capture"]
output_pct = [0.0, 40.0]

# Ring, neighboring slices far away
[[timing.port]]
name     = ["ring_in_*"]
modes    = ["func", "capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["func", "capture"]
output_ns = [0.0, 5.0]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

[[timing.port]]
name   = ["clk_*"]
modes  = ["func", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = ["ring_*"]
modes   = ["func", "shift", "capture"]
load_ff = 15.0

[[timing.port]]
name    = ["cnv_*"]
modes   = ["func", "shift", "capture"]
load_ff = 4.0

[[timing.port]]
name    = ["*"]
modes   = ["func", "shift", "capture"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Core cycles per vector with the input saturated
[[goal]]
figure = "bench_cycles_per_vector"
max    = 8.0

# The nine macros at their sizes: four fakeram_256x128, four
# fakeregfile_32x46 and one fakeram7_128x64 (6,387.648 um2)
[[goal]]
figure = "macro_area_um2"
min    = 6387.6

# Die of the L outline that 52% utilization gives, frozen with the RTL
# (174.960 x 174.960 um bounding box around the 54.432 x 62.100 um notch)
[[goal]]
figure = "die_area_um2"
max    = 30615.0
