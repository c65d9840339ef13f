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

# Scan chains are stitched by location once the cells have places
export SCAN_CHAINS            = 16
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Port budgets count from the built tree, so timing repair waits for the
# constraints to be read again behind it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

export SKIP_REPORT_METRICS = 1
