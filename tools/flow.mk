# ==============================================================================
# flow.mk
# Layout through OpenROAD-flow-scripts on laypnr
# ==============================================================================

LAYPNR    := $(shell command -v laypnr)
OPENROAD  := $(shell command -v openroad)
PYTHON    ?= python3

FLOW_WORK := $(abspath $(BUILD)/flow)
FLOW_OUT  := $(FLOW_WORK)/results/asap7/$(TOP)/base
FLOW_LOG  := $(FLOW_WORK)/logs/asap7/$(TOP)/base
FLOW_RPT  := $(FLOW_WORK)/reports/asap7/$(TOP)/base

# Four threads a run, so that two runs share the machine with others
NUM_CORES := 4

# The platform's cells kept out of repair, and DFFHQx4, which has no scan twin.
# Given on the command line, since the platform's settings overwrite the design's.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow with its settings and work folder as arguments. The netlist and
# constraints are copied in by the rules below and marked old (-o), so that the
# flow starts at the floorplan and never runs its own synthesis.
orfs = $(MAKE) --no-print-directory -C $(2) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(1) \
  WORK_HOME=$(2) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
  SDC_FILE=$(abspath $(SDC)) \
  TIMING_SDC=$(abspath $(SDC)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(2)/results/asap7/$(TOP)/base/1_2_yosys.v -o $(2)/results/asap7/$(TOP)/base/1_2_yosys.sdc

ORFS = $(call orfs,$(abspath flow/config.mk),$(FLOW_WORK))

# ------------------------------------------------------------------------------
# Inputs and hooks
# ------------------------------------------------------------------------------

$(FLOW_OUT):
	mkdir -p $@

# Copied anew whenever the netlist or the constraints named differ from the
# flow's copy, which then removes the first database
.PHONY: flow-inputs-changed
flow-inputs-changed:

$(FLOW_OUT)/1_2_yosys.v: $(NETLIST) flow-inputs-changed | $(FLOW_OUT)
	cmp -s $< $@ || { cp $< $@ && rm -f $(FLOW_OUT)/1_synth.odb; }

# The constraints source their neighbours from their own folder, so the flow
# gets a file that sources them in place rather than a copy. It is renewed when
# it names another file or one of the constraint files has changed.
$(FLOW_OUT)/1_2_yosys.sdc: $(SDC) $(wildcard $(dir $(SDC))*.sdc) flow-inputs-changed | $(FLOW_OUT)
	echo "source $(abspath $(SDC))" > $@.new
	if ! cmp -s $@.new $@ || [ -n "$(filter-out flow-inputs-changed,$?)" ]; then \
	  mv $@.new $@ && rm -f $(FLOW_OUT)/1_synth.odb; \
	fi
	rm -f $@.new

# The flow does not follow these hooks, so a change removes the stage's
# database and the flow goes on from there.
FLOORPLAN_HOOKS := $(addprefix flow/,outline.tcl geometry.tcl floorplan.tcl scan_swap.tcl pins.tcl pin_order.txt)

$(FLOW_OUT)/.floorplan_hooks: $(FLOORPLAN_HOOKS) | $(FLOW_OUT)
	rm -f $(FLOW_OUT)/2_1_floorplan.odb
	touch $@

$(FLOW_OUT)/.grid_hooks: flow/pdn_check.tcl | $(FLOW_OUT)
	rm -f $(FLOW_OUT)/2_4_floorplan_pdn.odb
	touch $@

$(FLOW_OUT)/.place_hooks: flow/scan_stitch.tcl | $(FLOW_OUT)
	rm -f $(FLOW_OUT)/3_3_place_gp.odb
	touch $@

$(FLOW_OUT)/.cts_hooks: flow/cts_repair.tcl | $(FLOW_OUT)
	rm -f $(FLOW_OUT)/4_1_cts.odb
	touch $@

FLOW_INPUTS := $(FLOW_OUT)/1_2_yosys.v $(FLOW_OUT)/1_2_yosys.sdc \
  $(FLOW_OUT)/.floorplan_hooks $(FLOW_OUT)/.grid_hooks $(FLOW_OUT)/.place_hooks

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: floorplan place place-global cts

floorplan: $(FLOW_INPUTS)
	$(ORFS) floorplan

place-global: $(FLOW_INPUTS)
	$(ORFS) $(FLOW_OUT)/3_3_place_gp.odb

place: $(FLOW_INPUTS)
	$(ORFS) place

cts: $(FLOW_INPUTS) $(FLOW_OUT)/.cts_hooks
	$(ORFS) cts

# ------------------------------------------------------------------------------
# Reports, DEF and picture
# ------------------------------------------------------------------------------

.PHONY: place-report placed-def place-picture floorplan-check flow-elapsed

# STAGE picks the database: the placed one, or another saved stage
STAGE  ?= 3_place
PLACED  = $(FLOW_WORK)/$(TOP)_$(STAGE).def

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
	  DEF_FILE=$(PLACED) PICTURE_FILE=$(FLOW_WORK)/$(TOP)_$(STAGE).png

floorplan-check:
	$(PYTHON) flow/check_floorplan.py --def $(PLACED) --config flow/config.mk --pin-order flow/pin_order.txt \
	  --lef $(FLOW_HOME)/platforms/asap7/lef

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
