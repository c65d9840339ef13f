# ==============================================================================
# flow.mk
# Layout through OpenROAD-flow-scripts on laypnr
# ==============================================================================

LAYPNR    := $(shell command -v laypnr)
OPENROAD  := $(shell command -v openroad)
PYTHON    ?= python3
KLAYOUT_PY = $(or $(PYTHON_EXE),python3)

# A speed grade builds in a variant of its own, with its settings given to the
# flow as VARIABLE=value words (FLOW_SETTINGS); the 1.0 GHz part has none
FLOW_VARIANT  ?= base
FLOW_SETTINGS ?=

FLOW_WORK := $(abspath $(BUILD)/flow)
FLOW_OUT  := $(FLOW_WORK)/results/asap7/$(TOP)/$(FLOW_VARIANT)
FLOW_LOG  := $(FLOW_WORK)/logs/asap7/$(TOP)/$(FLOW_VARIANT)
FLOW_RPT  := $(FLOW_WORK)/reports/asap7/$(TOP)/$(FLOW_VARIANT)

# Eight threads a run, pinned so that a run repeats exactly
NUM_CORES := 8

# The platform's cells kept out of repair, and DFFHQx4, which has no scan twin.
# Given on the command line, since the platform's settings overwrite the design's.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# laypnr's own limits on the clock tree, appended to CTS_ARGS of flow/config.mk:
# its tree builder otherwise spends skew on timing
CTS_TOOL_ARGS := -max_slew 60 -max_skew 50

# The flow with its settings and work folder as arguments. The netlist and
# constraints are copied in by the rules below and marked old (-o), so that the
# flow starts at the floorplan and never runs its own synthesis. The hooks that
# the flow lists as inputs of its stages are marked old too, so that no date
# redoes a stage; the content stamps below do that.
FLOW_LISTED_HOOKS := pins.tcl macros.tcl tapcell.tcl pdn.tcl global_route_pre.tcl

# A derivative with macros of its own places them by its own script, which
# the flow runs in place of flow/macros.tcl
MACRO_SCRIPT ?=

orfs = $(MAKE) --no-print-directory -C $(2) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(1) \
  WORK_HOME=$(2) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
  SDC_FILE=$(abspath $(SDC)) \
  TIMING_SDC=$(abspath $(SDC)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)' \
  $(if $(filter-out base,$(FLOW_VARIANT)),FLOW_VARIANT=$(FLOW_VARIANT)) $(FLOW_SETTINGS) \
  $(if $(MACRO_SCRIPT),MACRO_PLACEMENT_TCL=$(abspath $(MACRO_SCRIPT)) -o $(abspath $(MACRO_SCRIPT))) \
  -o $(2)/results/asap7/$(TOP)/$(FLOW_VARIANT)/1_2_yosys.v -o $(2)/results/asap7/$(TOP)/$(FLOW_VARIANT)/1_2_yosys.sdc \
  $(foreach hook,$(FLOW_LISTED_HOOKS),-o $(dir $(1))$(hook))

ORFS = $(call orfs,$(abspath flow/config.mk),$(FLOW_WORK))

# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------

$(FLOW_OUT):
	mkdir -p $@

# Compared on every call: the netlist is copied in when its content differs
# from the flow's copy, which then removes the first database
.PHONY: flow-inputs-changed
flow-inputs-changed:

$(FLOW_OUT)/1_2_yosys.v: $(NETLIST) flow-inputs-changed | $(FLOW_OUT)
	cmp -s $< $@ || { cp $< $@ && rm -f $(FLOW_OUT)/1_synth.odb; }

# The constraints source their neighbours from their own folder, so the flow
# gets a file that sources them in place rather than a copy. Their content
# counts in the first stamp below.
$(FLOW_OUT)/1_2_yosys.sdc: flow-inputs-changed | $(FLOW_OUT)
	echo "source $(abspath $(SDC))" > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage is redone when what it reads has changed, whatever the dates. Each
# stage keeps a stamp that lists the sha256 of the files it reads, the text of
# its sections of flow/config.mk and the settings passed from here. When the
# listing differs from the stamp, the stamp is written anew and the stage's
# first database removed, so the flow redoes that stage and all after it. A
# file that several stages read is listed with the first of them.
FLOW_STAGES := synth floorplan macros tapcell grid place cts route finish

synth_FROM     := 1_synth
synth_FILES    := $(sort $(wildcard $(dir $(SDC))*.sdc)) flow/set_rc.tcl
synth_SECTIONS := -|Libraries and corners|Reports
synth_SETTINGS := 'SDC=$(abspath $(SDC))' 'NUM_CORES=$(NUM_CORES)' 'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
                  'FLOW_HOME=$(FLOW_HOME)' "$$($(LAYPNR) --version)" $(if $(FLOW_SETTINGS),'$(FLOW_SETTINGS)')

floorplan_FROM     := 2_1_floorplan
floorplan_FILES    := $(addprefix flow/,outline.tcl geometry.tcl floorplan.tcl scan_swap.tcl clock_gates.tcl \
                      pins.tcl pin_order.txt)
floorplan_SECTIONS := Floorplan

macros_FROM  := 2_2_floorplan_macro
macros_FILES := flow/macros.tcl $(MACRO_SCRIPT)

tapcell_FROM  := 2_3_floorplan_tapcell
tapcell_FILES := flow/tapcell.tcl

grid_FROM  := 2_4_floorplan_pdn
grid_FILES := flow/pdn.tcl flow/pdn_check.tcl

place_FROM     := 3_1_place_gp_skip_io
place_FILES    := $(addprefix flow/,global_place_post.tcl scan_stitch.tcl occ_place.tcl clock_select.tcl port_buffers.tcl \
                  notch_clear.tcl spares.tcl)
place_SECTIONS := Placement

cts_FROM     := 4_1_cts
cts_FILES    := $(addprefix flow/,cts_prepare.tcl cts_macro_clocks.tcl clock_report.tcl cts_repair.tcl)
cts_SECTIONS := Clock tree
cts_SETTINGS := 'CTS_TOOL_ARGS=$(CTS_TOOL_ARGS)'

route_FROM     := 5_1_grt
route_FILES    := flow/global_route_pre.tcl
route_SECTIONS := Routing

finish_FROM     := 6_1_fill
finish_FILES    := flow/final_timing.tcl flow/gds_pins.py
finish_SECTIONS := Finish

# Scripts that their targets run afresh on every call, and those that only a
# derivative's flow runs, stamped there by the stage that runs them. Any other
# file of flow/ must belong to a stage.
FLOW_CALLED := $(addprefix flow/,config.mk check_floorplan.py eco.tcl picture.tcl report_timing.tcl write_def.tcl \
  eco_function.tcl eco_patch_cells.py eco_compare.py)
FLOW_DERIVATIVE := flow/macros_h512.tcl
FLOW_UNSTAGED := $(filter-out $(FLOW_CALLED) $(FLOW_DERIVATIVE) $(foreach stage,$(FLOW_STAGES),$($(stage)_FILES)), \
  $(wildcard flow/*.tcl flow/*.py flow/*.txt flow/*.mk))
$(if $(FLOW_UNSTAGED),$(error $(FLOW_UNSTAGED) read by no stage in tools/flow.mk))

# The sections of flow/config.mk under the titles given, "-" for the lines
# ahead of the first title
config_sections = awk -v titles='$(1)' 'BEGIN {title = "-"} /^\# -+$$/ {ruled = 1; next} \
  ruled && /^\# / {title = substr($$0, 3)} {ruled = 0} title ~ "^(" titles ")$$"' flow/config.mk

stage_listing = { sha256sum $($(1)_FILES); $(if $($(1)_SECTIONS),$(call config_sections,$($(1)_SECTIONS));) \
  $(if $($(1)_SETTINGS),printf '%s\n' $($(1)_SETTINGS);) }

stage_stamps = $(foreach stage,$(1),$(FLOW_OUT)/.$(stage).stamp)

# Compared when make reads this file, so that make -n shows what a change redoes
$(foreach stage,$(FLOW_STAGES),$(if $(shell $(call stage_listing,$(stage)) 2>&1 | cmp -s - $(FLOW_OUT)/.$(stage).stamp \
  || echo changed),$(eval $(FLOW_OUT)/.$(stage).stamp: flow-inputs-changed)))

$(FLOW_OUT)/.%.stamp: | $(FLOW_OUT)
	$(call stage_listing,$*) > $@ 2>&1
	rm -f $(FLOW_OUT)/$($*_FROM).odb

FLOW_INPUTS := $(FLOW_OUT)/1_2_yosys.v $(FLOW_OUT)/1_2_yosys.sdc $(call stage_stamps,synth floorplan macros tapcell grid)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# The flow runs under make -n too (+), so that a dry run shows the steps it
# would redo
.PHONY: floorplan place place-global cts route-global route finish

floorplan: $(FLOW_INPUTS)
	+$(ORFS) floorplan

place-global: $(FLOW_INPUTS) $(call stage_stamps,place)
	+$(ORFS) $(FLOW_OUT)/3_3_place_gp.odb

place: $(FLOW_INPUTS) $(call stage_stamps,place)
	+$(ORFS) place

cts: $(FLOW_INPUTS) $(call stage_stamps,place cts)
	+$(ORFS) cts

# Global routing with its repair, to be judged before the detailed route
route-global: $(FLOW_INPUTS) $(call stage_stamps,place cts route)
	+$(ORFS) $(FLOW_OUT)/5_1_grt.odb

route: $(FLOW_INPUTS) $(call stage_stamps,place cts route)
	+$(ORFS) route

# Fill, final report with a timing report per corner, DEF and GDS. The GDS
# gets its pin shapes on the drawing layers too (flow/gds_pins.py).
finish: $(FLOW_INPUTS) $(call stage_stamps,place cts route finish)
	+$(ORFS) finish
	$(KLAYOUT_PY) flow/gds_pins.py $(FLOW_OUT)/6_final.gds

# ------------------------------------------------------------------------------
# Reports, DEF and picture
# ------------------------------------------------------------------------------

.PHONY: place-report placed-def place-picture floorplan-check flow-elapsed

# STAGE picks the database: the placed one, or another saved stage
STAGE  ?= 3_place
PLACED  = $(FLOW_WORK)/$(TOP)_$(if $(filter-out base,$(FLOW_VARIANT)),$(FLOW_VARIANT)_)$(STAGE).def

place-report:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=$(STAGE)_timing \
	  REPORT_STAGE=$(STAGE) REPORT_FILE=$(FLOW_RPT)/$(STAGE)_timing.rpt

placed-def:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=$(STAGE)_def \
	  REPORT_STAGE=$(STAGE) DEF_FILE=$(PLACED)

# The picture is drawn by OpenROAD itself, from the DEF
place-picture:
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(OPENROAD) OPENROAD_ARGS= \
	  RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=$(STAGE)_picture \
	  DEF_FILE=$(PLACED) PICTURE_FILE=$(PLACED:.def=.png)

# ECO on the routed layout: the final report's database is kept as 6_pre_eco,
# and every ECO starts from it. ECO_SDC is the sign-off mode that fails,
# ECO_PARASITICS the folder of sign-off's SS.spef and FF.spef.
ECO_SDC        ?= constraints/$(TOP)_shift.sdc
ECO_PARASITICS ?= $(BUILD)/layout/so_timing/parasitics
ECO_HOLD_MARGIN ?= 10

# laypnr pads ends that already meet the hold margin unless told not to: 915
# buffers for 38 ends without it, 46 with it
ECO_REPAIR_ARGS := -hold_missed_only

.PHONY: eco
eco:
	if [ ! -f $(FLOW_OUT)/6_pre_eco.odb ] || [ $(FLOW_LOG)/6_report.log -nt $(FLOW_OUT)/6_pre_eco.odb ]; then \
	  cp $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_pre_eco.odb; \
	fi
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco ECO_FROM=6_pre_eco \
	  ECO_SDC=$(abspath $(ECO_SDC)) ECO_PARASITICS=$(abspath $(ECO_PARASITICS)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_REPAIR_ARGS='$(ECO_REPAIR_ARGS)'
	$(ORFS) do-gds
	$(KLAYOUT_PY) flow/gds_pins.py $(FLOW_OUT)/6_final.gds

# The routed L for the documents, drawn from the final DEF, in 48 colours to
# stay small enough to commit
LAYOUT_PICTURE := doc/$(TOP)_layout.png
LAYOUT_DEF     ?= $(FLOW_WORK)/results/asap7/$(TOP)/eco/6_final.def

# The cells of the Release 1.1 ECO are marked: the count in one colour, the
# spare groups in another
LAYOUT_MARKED := {eco_underflow* u_cnv_transmit.underflow_* u_core_regs.u_underflow_sync.* u_core_regs.tx_underflow_*} \
                 {eco_spare_*}

.PHONY: layout-picture
layout-picture:
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(OPENROAD) OPENROAD_ARGS= \
	  RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=6_final_picture \
	  DEF_FILE=$(LAYOUT_DEF) PICTURE_FILE=$(abspath $(LAYOUT_PICTURE)) PICTURE_WIDTH=900 PICTURE_ROUTED=1 \
	  PICTURE_HIGHLIGHT='$(LAYOUT_MARKED)'
	magick $(LAYOUT_PICTURE) -colors 48 PNG8:$(LAYOUT_PICTURE)
	@size=$$(stat -c %s $(LAYOUT_PICTURE)); echo "layout-picture: $(LAYOUT_PICTURE), $$size bytes"; \
	  if [ $$size -gt 300000 ]; then echo "layout-picture: over 300 kB"; exit 1; fi

# A derivative gives its macros as --macro WRAPPER:MASTER[:ORIENTATION] words
FLOORPLAN_MACROS ?=

floorplan-check:
	$(PYTHON) flow/check_floorplan.py --def $(PLACED) --config flow/config.mk --pin-order flow/pin_order.txt \
	  --lef $(FLOW_HOME)/platforms/asap7/lef $(FLOORPLAN_MACROS)

flow-elapsed:
	@$(ORFS) elapsed

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Tool messages that fail the run: a constraint that matches nothing, a grid
# that does not connect, a pin or cell that cannot be placed
FLOW_FAULTS := \[WARNING STA-0(349|351|353|355|359|361|363|366|471)\]|\[ERROR|\[WARNING (PDN|DPL|PPL)-

.PHONY: ci-place
ci-place:
	$(MAKE) place-global
	$(MAKE) place-report STAGE=3_3_place_gp REPORT_STRICT=1
	$(MAKE) placed-def STAGE=3_3_place_gp
	$(MAKE) floorplan-check STAGE=3_3_place_gp
	@if grep -E -H '$(FLOW_FAULTS)' $(FLOW_LOG)/*.log; then \
	  echo "ci-place: the tools reported the faults above"; exit 1; \
	fi
	@echo "ci-place: passed"

# The floorplan check must fail on the faults that the patch puts into a copy
# of the layout scripts: a history macro turned the wrong way, a tap macro
# turned by 90 degrees, another in a tap macro's pin channel, the converter
# transmit pins moved off their notch edge, a cell and a supply strap in the
# notch, and a port pin on M8. The grid is left out, since the turned tap
# macro's supply pins no longer meet its straps.
FAULT_WORK := $(FLOW_WORK)/faults
FAULT_OUT  := $(FAULT_WORK)/results/asap7/$(TOP)/base

.PHONY: floorplan-check-faults
floorplan-check-faults:
	rm -rf $(FAULT_WORK)
	mkdir -p $(FAULT_OUT)
	cp -r flow $(FAULT_WORK)/flow
	patch -s -d $(FAULT_WORK) -p1 < tests/cases/floorplan_faults.patch
	cp $(NETLIST) $(FAULT_OUT)/1_2_yosys.v
	echo "source $(abspath $(SDC))" > $(FAULT_OUT)/1_2_yosys.sdc
	$(call orfs,$(FAULT_WORK)/flow/config.mk,$(FAULT_WORK)) $(FAULT_OUT)/2_3_floorplan_tapcell.odb \
	  > $(FAULT_WORK)/floorplan.log 2>&1
	$(call orfs,$(FAULT_WORK)/flow/config.mk,$(FAULT_WORK)) run RUN_SCRIPT=$(abspath flow/write_def.tcl) \
	  REPORT_STAGE=2_3_floorplan_tapcell DEF_FILE=$(FAULT_WORK)/faults.def > $(FAULT_WORK)/def.log 2>&1
	if $(PYTHON) flow/check_floorplan.py --def $(FAULT_WORK)/faults.def --config flow/config.mk \
	  --pin-order flow/pin_order.txt --lef $(FLOW_HOME)/platforms/asap7/lef > $(FAULT_WORK)/check.log; then \
	  cat $(FAULT_WORK)/check.log; echo "floorplan-check-faults: the check passed a faulty layout"; exit 1; \
	fi
	cat $(FAULT_WORK)/check.log
	grep -q "u_hist0.u_macro is in R0, not R180" $(FAULT_WORK)/check.log
	grep -q "u_tap1a.u_macro is turned by 90 degrees" $(FAULT_WORK)/check.log
	grep -q "u_tap0b.u_macro enters the pin channel of u_tap0a.u_macro" $(FAULT_WORK)/check.log
	grep -q "pin cnv_tx_valid is not on the notch_v edge" $(FAULT_WORK)/check.log
	grep -q "cell notch_fault (TIELOx1_ASAP7_75t_L) lies in the notch" $(FAULT_WORK)/check.log
	grep -q "supply notch_supply on M8 lies in the notch" $(FAULT_WORK)/check.log
	grep -q "pin rst_core_n is on M8, above M7" $(FAULT_WORK)/check.log
	@echo "floorplan-check-faults: every fault was found"

.PHONY: clean-layout
clean-layout:
	rm -rf $(addprefix $(FLOW_WORK)/,results logs reports objects faults)
	rm -f $(FLOW_WORK)/$(TOP)_*.def $(FLOW_WORK)/$(TOP)_*.png
