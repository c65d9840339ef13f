# ==============================================================================
# config.mk
# Layout flow settings for chem, by stage
# ==============================================================================

export DESIGN_NAME     = chem
export DESIGN_NICKNAME = chem
export PLATFORM        = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MACRO_DIR = $(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACROS = fakeram_256x128 fakeregfile_32x46 fakeram7_128x64

export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(MACRO_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(MACRO_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Platform wire values, with clock wires priced on M5
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# L outline sized from the netlist's cell area after scan, tree and repair,
# with the macros, at 52% of the core, and the notch's share of the box
export OUTLINE_UTILIZATION  = 52
export OUTLINE_GROWTH       = 1.12
export OUTLINE_NOTCH_WIDTH  = 0.35
export OUTLINE_NOTCH_HEIGHT = 0.40
export OUTLINE_DIE_MARGIN   = 1.08

# Outline frozen with the RTL: box width and height, notch width and height
# (um), as the netlist of the freeze gave them
export OUTLINE_FROZEN       = 155.358 155.520 54.378 62.100

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export PIN_ORDER           = $(FLOW_DIR)/pin_order.txt
export PIN_LAYER_V_EDGES   = M4
export PIN_LAYER_H_EDGES   = M5

# Pin channel in front of each macro, kept clear of the other macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_CHANNEL       = 10.0
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_check.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 15

# Scan chains are stitched by location once the cells have places, and each
# clock controller is moved next to its clock pin
export SCAN_CHAINS            = 16
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place_post.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# SRAM clock pins leave the clock nets for the tree and join its leaves after
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl

# SLVT buffers and a double spacing rule on every level above the leaves. The
# place-and-route tool adds its own limits (CTS_TOOL_ARGS, tools/flow.mk):
# leaves at 60 ps of slew at SS, about 40 at typical against a limit of 60,
# and skew held to 50 ps against the 80 allowed.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
                  -root_buf BUFx16f_ASAP7_75t_SL \
                  -apply_ndr full \
                  $(CTS_TOOL_ARGS)

# Port budgets count from the built tree, so timing repair waits for the
# constraints to be read again behind it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Signals and clocks on M7 at most, the supply pins alone on M8. Clock wires
# from M5 up, where the resistance is a third of the lower layers'.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route_pre.tcl

# ASAP7's technology has no antenna rules
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

export SKIP_REPORT_METRICS = 1
