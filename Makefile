# ==============================================================================
# Makefile
# Build targets of the Llanes-CHEM slice
# ==============================================================================

TOP   := chem
BUILD := build

# The part that sign-off, the views and the own checks name: chem, or a speed
# grade of it
PART ?= $(TOP)

# Hand-over between the steps
NETLIST ?= $(BUILD)/synth/$(TOP).v
SDC     ?= constraints/$(TOP)_flow.sdc

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: all help
all: place

help:
	@echo "synth            netlist and cell report in $(BUILD)/synth"
	@echo "equiv            netlist against the RTL"
	@echo "occ-sim          pulse count of both clock controllers"
	@echo "floorplan        L outline, pins, macros, taps, power grid and scan flops"
	@echo "place            global and detailed placement, scan chains stitched"
	@echo "cts              clock tree and the timing repair behind it"
	@echo "place-report     placed timing per clock and the worst paths"
	@echo "place-picture    picture of the placed L"
	@echo "placed-def       placed DEF for the early sign-off run"
	@echo "floorplan-check  outline, notch, pins and macros in the placed DEF"
	@echo "floorplan-check-faults  the floorplan check on a faulty layout"
	@echo "ci-place         the flow through global placement with its checks"
	@echo "route            clock tree, global and detailed routing"
	@echo "finish           fill, final report per corner, DEF and GDS"
	@echo "eco              scripted repair on the routed layout"
	@echo "layout-picture   picture of the routed L for the documents"
	@echo "own-checks       SLVT, utilization, clocks, scan flush, reset X, OCC netlist, capture enable"
	@echo "own-checks-faults  each own check on its bad input"
	@echo "model            reference model tests, convergence sweep, case files"
	@echo "signoff          every layout from a clean checkout, their views, release runs and own checks"
	@echo "views            GDS, LEF, Liberty per mode and corner, netlists, SPEF, SDC and pin order"
	@echo "views-check      the views against the routed layout and its timing"
	@echo "lanes2-sim       the workload and the model case with LANES = 2"
	@echo "h512-lanes2-sim  the same on the 512-vector history derivative"
	@echo "link-reset       order of stop, clear and release in the link resets (link-reset-fault: on two faults)"
	@echo "grade-link-reset  the same with clk_core at the grade's 909 ps (grade-link-reset-fault)"
	@echo "mutant-proof     proof that the surviving pilot address mutant is equivalent"
	@echo "eco-source       the Release 1.1 RTL, bench and constraints, patched from eco/ into a copy"
	@echo "eco-synth        the Release 1.1 RTL synthesized whole, the equivalence reference"
	@echo "eco-patch        the logic patch of the underflow count as cells"
	@echo "eco-function     the patch and spare cells on the Release 1.0 layout, routed, with GDS"
	@echo "eco-equiv        the ECO netlist against the Release 1.1 RTL (eco-equiv-fault: on a wrong reset tap)"
	@echo "eco-repair       timing repair on the ECO layout with sign-off parasitics"
	@echo "base-check       the rebuilt base DEF against Release 1.0 (base-check-fault: on a changed DEF)"
	@echo "drc-windows      the kit's DRC deck on the windows that sign-off's drc never drew"
	@echo "drc-windows-fault  the window check on a GDS with an M2 spacing error"
	@echo "drc-windows-latchup-fault  the window check on a GDS without the taps around one window"
	@echo "drc-windows-list  the list of undrawn windows, rewritten from the run record"
	@echo "grade-drc-windows  the same check on the windows that the grade's own sign-off run did not draw"
	@echo "grade-layout-picture  picture of the grade's routed L for the integration notes"
	@echo "h512-source      the 512-vector history derivative's sources, laid over a copy of Release 1.1's"
	@echo "h512-TARGET      any target with the derivative's settings (h512-synth, h512-finish, h512-own-checks, ...)"
	@echo "h512-equiv-layout  the derivative's routed netlist (H512_STAGE=3_3_place_gp: placed) against its RTL"
	@echo "h512-floorplan-fault  the floorplan check on the derivative's placed DEF with a turned and a moved bank"
	@echo "h512-drc-windows  the DRC window check on the windows that the derivative's own sign-off run did not draw"
	@echo "h512-views-checks  the views check and its fault run on the derivative's views"
	@echo "h512-layout-picture  picture of the derivative's routed L for the integration notes"
	@echo "capture-enable-check  the fall of scan_en to the scan and test enables before the first capture pulse"
	@echo "released-transition  the derivative's clock path transition limit on the released layouts"
	@echo "h512-drc-windows-fault  the latch-up fault case on the derivative's GDS, in window 299"
	@echo "clean-layout     remove the layout build"
	@echo "ci               checks of every landing"

# Release 1.1 sources, patched from eco/ into a copy (below)
ECO_SOURCE := $(BUILD)/eco/source

# Source copies are built in a folder named after this make's process, so that
# two makes that run side by side never share one
MAKE_ID := $(shell echo $$PPID)

# Tool-specific rules: synthesis, equivalence, simulation and layout
include $(sort $(wildcard tools/*.mk))

# ------------------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------------------

.PHONY: model
model:
	PYTHONDONTWRITEBYTECODE=1 python3 model/test_model.py
	PYTHONDONTWRITEBYTECODE=1 python3 model/sweep.py
	PYTHONDONTWRITEBYTECODE=1 python3 model/make_cases.py --check
	PYTHONDONTWRITEBYTECODE=1 python3 model/make_h512_cases.py --check

# ------------------------------------------------------------------------------
# Release 1.1 sources
# ------------------------------------------------------------------------------

# Release 1.1 is an ECO on the Release 1.0 layout, so rtl/, tb/ and
# constraints/ keep the 1.0 design, from which make rebuilds the base layout.
# The ECO's RTL, bench and constraint changes are patches in eco/, applied
# here to a copy, and the copy's design.json names the copied files.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source
eco-source:
	rm -rf $(ECO_SOURCE).new.$(MAKE_ID) && mkdir -p $(ECO_SOURCE).new.$(MAKE_ID)
	cp -r rtl tb constraints design.json $(ECO_SOURCE).new.$(MAKE_ID)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE).new.$(MAKE_ID) < $$patch || exit 1; done
	sed -i -e 's#"rtl/#"$(ECO_SOURCE)/rtl/#' -e 's#"tb/#"$(ECO_SOURCE)/tb/#' -e 's#"tb"#"$(ECO_SOURCE)/tb"#' \
	  -e 's#"constraints/#"$(ECO_SOURCE)/constraints/#' $(ECO_SOURCE).new.$(MAKE_ID)/design.json
	mkdir -p $(ECO_SOURCE)
	rsync -rc --delete $(ECO_SOURCE).new.$(MAKE_ID)/ $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE).new.$(MAKE_ID)

# ------------------------------------------------------------------------------
# 1.1 GHz grade
# ------------------------------------------------------------------------------

# Release 1.1's RTL and constraints at a core period of 909 ps, built from
# synthesis in a flow variant of its own with the 1.0 GHz part's outline, pins
# and macro places. grade-TARGET runs a target of the flow with the grade's
# settings, grade-synth among them.
GRADE         := chem_1100
GRADE_BUILD   := $(BUILD)/$(GRADE)
GRADE_SDC     := $(ECO_SOURCE)/constraints/$(GRADE)_flow.sdc
GRADE_CORE_PS := 909

# Synthesis with 100 ps over the core's 27.3 ps of uncertainty, as for the
# 1.0 GHz part, and SLVT priced at 10% more area in place of 40%
GRADE_SYNTH := SYNTH_SDC=$(abspath $(GRADE_SDC)) SYNTH_CORE_UNCERTAINTY=127.3 SYNTH_LEAK_PRICE=0.1

# Spare groups placed by the flow, and the port buffers held beside their pins
# through repair
GRADE_FLOW := SPARE_CELLS=1 HOLD_PORT_BUFFERS=1

GRADE_NETLIST ?= $(GRADE_BUILD)/synth/$(TOP).v
GRADE_OUT      = $(FLOW_WORK)/results/asap7/$(TOP)/$(GRADE)

GRADE_VARS = PART=$(GRADE) FLOW_VARIANT=$(GRADE) SYNTH_DIR=$(GRADE_BUILD)/synth NETLIST=$(GRADE_NETLIST) \
  SDC=$(GRADE_SDC) SDC_FILES="$$(ls $(ECO_SOURCE)/constraints/*.sdc | sort | tr '\n' ' ')" \
  RTL_FILES="$$(ls $(ECO_SOURCE)/rtl/*.sv | sort | tr '\n' ' ')" \
  SYNTH_SETTINGS='$(GRADE_SYNTH)' FLOW_SETTINGS='$(GRADE_FLOW)' \
  FINAL_DIR=$(GRADE_OUT) VIEWS_DIR=$(GRADE_BUILD)/views CHECK_BUILD=$(GRADE_BUILD)/checks \
  CORE_PERIOD_PS=$(GRADE_CORE_PS)

grade-%: eco-source
	$(MAKE) $* $(GRADE_VARS)

# A netlist of the grade's layout, spare cells left out, against the 1.1 RTL
# with the hints of the grade's synthesis: the placed one (STAGE=3_3_place_gp)
# or the routed one
GRADE_STAGE ?= 6_final
GRADE_EQUIV := $(GRADE_BUILD)/equiv_netlist/$(TOP)_$(GRADE_STAGE).v

.PHONY: grade-equiv-layout
grade-equiv-layout:
	mkdir -p $(dir $(GRADE_EQUIV))
	$(PYTHON) signoff/remove_spares.py eco_spare_ \
	  $(if $(filter 6_final,$(GRADE_STAGE)),$(GRADE_OUT)/6_final.v,$(FLOW_WORK)/$(TOP)_$(GRADE)_$(GRADE_STAGE).v) $(GRADE_EQUIV)
	$(MAKE) grade-equiv GRADE_NETLIST=$(GRADE_EQUIV)

# ------------------------------------------------------------------------------
# 512-vector history derivative
# ------------------------------------------------------------------------------

# chem_h512 keeps 512 history vectors per engine in two SRAMs, nine macros in
# all. Its changed and new modules in h512/rtl are laid over a copy of the
# Release 1.1 sources, its bench files in h512/tb over the copy's bench, and
# its design.json names the copied files. It is built from synthesis at 1.0
# GHz in a flow variant of its own, on an L of its own around the notch of
# Release 1.1 and with its own macro placement. h512-TARGET runs a target with
# the derivative's settings.
H512        := chem_h512
H512_DIR    ?= h512
H512_BUILD  := $(BUILD)/$(H512)
H512_SOURCE := $(H512_BUILD)/source
H512_SDC    := $(H512_SOURCE)/constraints/$(H512)_flow.sdc

.PHONY: h512-source
h512-source: eco-source
	rm -rf $(H512_SOURCE).new.$(MAKE_ID) && mkdir -p $(H512_SOURCE).new.$(MAKE_ID)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/constraints $(H512_SOURCE).new.$(MAKE_ID)/
	cp $(H512_DIR)/rtl/*.sv $(H512_SOURCE).new.$(MAKE_ID)/rtl/
	cp $(H512_DIR)/constraints/*.sdc $(H512_SOURCE).new.$(MAKE_ID)/constraints/
	if [ -d $(H512_DIR)/tb ]; then cp -r $(H512_DIR)/tb/. $(H512_SOURCE).new.$(MAKE_ID)/tb/; fi
	sed -e 's#"rtl/#"$(H512_SOURCE)/rtl/#' -e 's#"tb/#"$(H512_SOURCE)/tb/#' -e 's#"tb"#"$(H512_SOURCE)/tb"#' \
	  -e 's#"constraints/#"$(H512_SOURCE)/constraints/#' $(H512_DIR)/design.json > $(H512_SOURCE).new.$(MAKE_ID)/design.json
	mkdir -p $(H512_SOURCE)
	rsync -rc --delete $(H512_SOURCE).new.$(MAKE_ID)/ $(H512_SOURCE)/
	rm -rf $(H512_SOURCE).new.$(MAKE_ID)

# Synthesis as for Release 1.1 at 1.0 GHz, against the copy's constraints.
# The derivative's own files add a clock path transition limit, which
# synthesis has no clock tree to apply to.
H512_SYNTH := SYNTH_SDC=$(abspath $(H512_SOURCE)/constraints/$(TOP)_flow.sdc)

# The notch keeps the size of Release 1.1's, since it holds the same PHY, and
# the box grows around it. The first layout, sized from the netlist, measured
# 51.5% over an L of 26,722.7 um2 (box 173.394 x 173.610 um). The outline is
# frozen at a box of 172.800 um (width, height, notch width, notch height),
# which measures 51.8%; a box of 172.530 um measured 52.1% but left the hold
# slack at +0.1 ps, against +10.6 ps at 172.800 um in the first full pass. Spare groups and held port buffers as in
# the grade, and M7 at half pitch over the history pairs for their 48 mW
# (HISTORY_STRAPS). The scan chains fan out from their ports in sectors
# (SCAN_ORDER), since all 32 ports sit at the south-west corner and stripes far
# east of them ended on engine 1's pair. An SRAM clock feed over 90 um gets a
# repeater (MACRO_CLOCK_REPEAT_UM), for the clock path transition limit.
H512_FLOW := SPARE_CELLS=1 HOLD_PORT_BUFFERS=1 HISTORY_STRAPS=1 SCAN_ORDER=sector MACRO_CLOCK_REPEAT_UM=90 \
  OUTLINE_NOTCH_WIDTH_UM=54.432 OUTLINE_NOTCH_HEIGHT_UM=62.100 OUTLINE_FROZEN="172.800 172.800 54.432 62.100"

# Each engine's two history banks, the tap macros and the calibration SRAM as
# the floorplan check expects them
H512_MACROS := --macro u_hist0.u_low:fakeram_256x128:MY --macro u_hist0.u_high:fakeram_256x128:R0 \
  --macro u_hist1.u_low:fakeram_256x128:MX --macro u_hist1.u_high:fakeram_256x128:R180 \
  --macro u_tap0a:fakeregfile_32x46 --macro u_tap0b:fakeregfile_32x46 \
  --macro u_tap1a:fakeregfile_32x46 --macro u_tap1b:fakeregfile_32x46 \
  --macro u_cal:fakeram7_128x64

H512_NETLIST ?= $(H512_BUILD)/synth/$(TOP).v
H512_OUT      = $(FLOW_WORK)/results/asap7/$(TOP)/$(H512)

H512_VARS = PART=$(H512) FLOW_VARIANT=$(H512) SYNTH_DIR=$(H512_BUILD)/synth NETLIST=$(H512_NETLIST) \
  SDC=$(H512_SDC) SDC_FILES="$$(ls $(H512_SOURCE)/constraints/*.sdc | sort | tr '\n' ' ')" \
  RTL_FILES="$$(ls $(H512_SOURCE)/rtl/*.sv | sort | tr '\n' ' ')" \
  SYNTH_SETTINGS='$(H512_SYNTH)' FLOW_SETTINGS='$(H512_FLOW)' MACRO_SCRIPT=flow/macros_h512.tcl \
  FLOORPLAN_MACROS='$(H512_MACROS)' \
  FINAL_DIR=$(H512_OUT) VIEWS_DIR=$(H512_BUILD)/views CHECK_BUILD=$(H512_BUILD)/checks \
  CHECK_SDC_PREFIX=$(H512_SOURCE)/constraints/$(H512) CHECK_DESIGN=$(H512_SOURCE)/design.json \
  VIEWS_SDC_DIR=$(H512_SOURCE)/constraints \
  CORE_PERIOD_PS=1000

h512-%: h512-source
	$(MAKE) $* $(H512_VARS)

# The views check and its fault run in one make, since two would build the
# same port timing files at once
.PHONY: h512-views-checks
h512-views-checks: h512-source
	$(MAKE) -k -j4 views-check views-check-faults $(H512_VARS)

# The derivative's clock path transition limit applied to the released
# layouts by the same clock check, their own constraints unchanged: each mode
# file is read, then the limit
TRANSITION_BUILD := $(BUILD)/checks/transition

.PHONY: released-transition
released-transition: eco-source
	for part in $(TOP) $(GRADE); do \
	  mkdir -p $(TRANSITION_BUILD)/$$part; \
	  for mode in func shift capture; do \
	    printf 'source %s\nsource %s\n' $(abspath $(ECO_SOURCE))/constraints/$${part}_$$mode.sdc \
	      $(abspath $(H512_DIR))/constraints/$(H512)_transition.sdc > $(TRANSITION_BUILD)/$$part/$${part}_$$mode.sdc; \
	  done; \
	done
	status=0; \
	$(MAKE) clock-check PART=$(TOP) CHECK_SDC_PREFIX=$(TRANSITION_BUILD)/$(TOP)/$(TOP) \
	  CHECK_BUILD=$(TRANSITION_BUILD)/$(TOP) > $(TRANSITION_BUILD)/$(TOP).log 2>&1 || status=1; \
	$(MAKE) clock-check $(GRADE_VARS) CHECK_SDC_PREFIX=$(TRANSITION_BUILD)/$(GRADE)/$(GRADE) \
	  CHECK_BUILD=$(TRANSITION_BUILD)/$(GRADE) > $(TRANSITION_BUILD)/$(GRADE).log 2>&1 || status=1; \
	grep -h -e '^corner' -e '^clk_' -e '^FAIL' $(TRANSITION_BUILD)/$(TOP).log $(TRANSITION_BUILD)/$(GRADE).log; \
	exit $$status

# The fall of scan_en to every scan enable, clock gate test enable and clock
# controller input before the first capture pulse, on the part's routed
# layout and capture constraints with sign-off's extraction, at every corner
# (signoff/check_capture_enable.tcl), or with one parasitics file for every
# corner in CAPTURE_ENABLE_SPEF. Its fault run moves the first pulse to the
# edge that takes the fall, which no layout can meet.
CAPTURE_ENABLE_BUILD    = $(CHECK_BUILD)/capture_enable
CAPTURE_ENABLE_CORNERS ?= ss tt ff
CAPTURE_ENABLE_SPEF    ?= $(SIGNOFF_SPEF)/$$(echo $(1) | tr a-z A-Z).spef

# $(1) corner, $(2) report folder, $(3) more settings
capture_enable_run = env CHECK_DEF=$(FINAL_DEF) CHECK_SDC=$(CHECK_SDC_PREFIX)_capture.sdc CHECK_CORNER=$(1) \
  CHECK_RC=spef CHECK_SPEF=$(CAPTURE_ENABLE_SPEF) CHECK_REPORT=$(2)/$(1).txt $(3) \
  $(BOUNDED) openroad -no_init -exit signoff/check_capture_enable.tcl > $(2)/$(1).log 2>&1

.PHONY: capture-enable-check capture-enable-check-fault
capture-enable-check: eco-source
	rm -rf $(CAPTURE_ENABLE_BUILD)
	mkdir -p $(CAPTURE_ENABLE_BUILD)
	status=0; \
	for corner in $(CAPTURE_ENABLE_CORNERS); do \
	  $(call capture_enable_run,$$corner,$(CAPTURE_ENABLE_BUILD)) || status=1; \
	  if [ -f $(CAPTURE_ENABLE_BUILD)/$$corner.txt ]; then cat $(CAPTURE_ENABLE_BUILD)/$$corner.txt; \
	  else tail -n 3 $(CAPTURE_ENABLE_BUILD)/$$corner.log; status=1; fi; \
	  tail -n 1 $(CAPTURE_ENABLE_BUILD)/$$corner.txt 2>/dev/null | grep -qx "PASS  $$corner capture" || status=1; \
	  echo; \
	done; \
	exit $$status

capture-enable-check-fault: eco-source
	rm -rf $(CAPTURE_ENABLE_BUILD)-fault
	mkdir -p $(CAPTURE_ENABLE_BUILD)-fault
	if $(call capture_enable_run,ss,$(CAPTURE_ENABLE_BUILD)-fault,CHECK_CAPTURE_PERIODS=0); then \
	  echo "capture-enable-check-fault: the check passed the first pulse at the edge that takes the fall"; exit 1; \
	fi
	grep -h -e '^clk_' -e '^FAIL' $(CAPTURE_ENABLE_BUILD)-fault/ss.txt
	grep -q "^FAIL  clk_core: [0-9]* enable pins late" $(CAPTURE_ENABLE_BUILD)-fault/ss.txt
	grep -q "^FAIL  clk_cnv: [0-9]* enable pins late" $(CAPTURE_ENABLE_BUILD)-fault/ss.txt
	@echo "capture-enable-check-fault: the check failed with the first pulse at the edge that takes the fall"

# The floorplan check must fail on a copy of the derivative's placed DEF with
# engine 0's low bank turned to R0, its pins against the core's west edge, and
# engine 1's high bank moved 12 um east into the low bank's pin channel
H512_FAULT := $(H512_BUILD)/checks/floorplan_fault

.PHONY: h512-floorplan-fault
h512-floorplan-fault:
	mkdir -p $(H512_FAULT)
	awk '$$2 == "u_hist0.u_low.u_macro" {sub(/ FN ;/, " N ;")} $$2 == "u_hist1.u_high.u_macro" {$$7 += 12000} {print}' \
	  $(FLOW_WORK)/$(TOP)_$(H512)_3_3_place_gp.def > $(H512_FAULT)/placed.def
	! $(MAKE) --no-print-directory h512-floorplan-check PLACED=$(abspath $(H512_FAULT))/placed.def > $(H512_FAULT)/check.log 2>&1
	grep FAIL $(H512_FAULT)/check.log
	grep -q "u_hist0.u_low.u_macro is in R0, not MY" $(H512_FAULT)/check.log
	grep -q "u_hist1.u_high.u_macro enters the pin channel of u_hist1.u_low.u_macro" $(H512_FAULT)/check.log
	@echo "h512-floorplan-fault: the check failed on the turned and the moved bank"

# A netlist of the derivative's layout, spare cells left out, against its RTL
# with the hints of its synthesis: the placed one (STAGE=3_3_place_gp) or the
# routed one
H512_STAGE ?= 6_final
H512_EQUIV := $(H512_BUILD)/equiv_netlist/$(TOP)_$(H512_STAGE).v

.PHONY: h512-equiv-layout
h512-equiv-layout:
	mkdir -p $(dir $(H512_EQUIV))
	$(PYTHON) signoff/remove_spares.py eco_spare_ \
	  $(if $(filter 6_final,$(H512_STAGE)),$(H512_OUT)/6_final.v,$(FLOW_WORK)/$(TOP)_$(H512)_$(H512_STAGE).v) $(H512_EQUIV)
	$(MAKE) h512-equiv H512_NETLIST=$(H512_EQUIV)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# From a clean checkout, in three parts. First the layouts, one flow stage at
# a time: the Release 1.0 base as it was built (its timing run and repair
# stage included, and its DEF held to the released one), the Release 1.1 ECO
# on it with a timing run and repair stage, the 1.1 GHz grade and the
# 512-vector history derivative from synthesis to GDS, each with a timing run
# whose extraction its hand-off views read. A timing run ahead of a repair
# stage only feeds it, so its verdict does not stop the build. Then two lanes
# side by side: the whole sign-off runs with the release bars, one after
# another at eight cores (derivative, grade, Release 1.1), and the own checks,
# which read the timing runs' extraction of the same layouts. The DRC window
# checks of the grade and the derivative read the draws of their whole runs,
# so each waits for its run. Once the layouts are built, everything runs even
# if a part fails, and make fails at the end. The views' sessions, one a
# mode and corner, run four at a time, and each views check shares one make
# with its fault run, since two would build the same port timing files at
# once. The derivative's DRC lane adds the latch-up fault case.
BASE_PARASITICS  := $(BUILD)/layout/so_base_timing/parasitics
H512_TIMING      := $(BUILD)/layout/so_h512_timing
GRADE_TIMING     := $(BUILD)/layout/so_grade_timing
ECO_TIMING       := $(BUILD)/layout/so_eco_timing
FINAL_PARASITICS := $(BUILD)/layout/so_final/parasitics
SIGNOFF_LOGS     := $(BUILD)/signoff_lanes
SIGNOFF_CORES    := 8

.PHONY: signoff signoff-layouts signoff-runs signoff-checks signoff-drc
signoff:
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) signoff-layouts
	status=0; \
	$(MAKE) signoff-runs > $(SIGNOFF_LOGS)/runs.log 2>&1 & runs=$$!; \
	$(MAKE) signoff-drc > $(SIGNOFF_LOGS)/drc.log 2>&1 & drc=$$!; \
	$(MAKE) signoff-checks || status=1; \
	wait $$runs || status=1; \
	touch $(SIGNOFF_LOGS)/$(H512).ended $(SIGNOFF_LOGS)/$(GRADE).ended; \
	wait $$drc || status=1; \
	cat $(SIGNOFF_LOGS)/runs.log $(SIGNOFF_LOGS)/drc.log; \
	exit $$status

signoff-layouts:
	$(MAKE) synth
	$(MAKE) finish
	signoff run signoff/$(TOP)_base.toml --only slack,electrical -j $(SIGNOFF_CORES) --out $(BUILD)/layout/so_base_timing || true
	$(MAKE) eco ECO_PARASITICS=$(BASE_PARASITICS)
	$(MAKE) base-check
	$(MAKE) eco-synth eco-function eco-equiv
	signoff run signoff/$(TOP).toml --only slack,electrical -j $(SIGNOFF_CORES) --out $(ECO_TIMING) || true
	$(MAKE) eco-repair ECO_PARASITICS=$(ECO_TIMING)/parasitics
	signoff run signoff/$(TOP).toml --only slack -j $(SIGNOFF_CORES) --out $(BUILD)/layout/so_final || true
	$(MAKE) -j4 views VIEWS_SPEF=$(FINAL_PARASITICS)
	$(MAKE) grade-synth grade-finish
	signoff run signoff/$(GRADE).toml --only slack,electrical -j $(SIGNOFF_CORES) --out $(GRADE_TIMING) || true
	$(MAKE) -j4 grade-views VIEWS_SPEF=$(GRADE_TIMING)/parasitics
	$(MAKE) h512-synth h512-finish
	signoff run signoff/$(H512).toml --only slack,electrical -j $(SIGNOFF_CORES) --out $(H512_TIMING) || true
	$(MAKE) -j4 h512-views VIEWS_SPEF=$(H512_TIMING)/parasitics

# Each run leaves a mark when it ends, passed or not, for the DRC lane
signoff-runs:
	status=0; \
	for part in $(H512) $(GRADE) $(TOP); do \
	  signoff run signoff/$$part.toml --release -j $(SIGNOFF_CORES) || status=1; \
	  touch $(SIGNOFF_LOGS)/$$part.ended; \
	done; \
	exit $$status

signoff-checks:
	status=0; \
	$(MAKE) -k -j4 views-check views-check-faults VIEWS_SPEF=$(FINAL_PARASITICS) || status=1; \
	$(MAKE) -k own-checks own-checks-faults SIGNOFF_SPEF=$(FINAL_PARASITICS) || status=1; \
	$(MAKE) -k occ-sim occ-fault lanes2-sim mutant-proof mutant-proof-fault base-check-fault eco-equiv-fault || status=1; \
	$(MAKE) -k -j4 views-check views-check-faults $(GRADE_VARS) VIEWS_SPEF=$(GRADE_TIMING)/parasitics || status=1; \
	$(MAKE) -k grade-own-checks grade-own-checks-faults grade-equiv-layout SIGNOFF_SPEF=$(GRADE_TIMING)/parasitics || status=1; \
	$(MAKE) h512-views-checks VIEWS_SPEF=$(H512_TIMING)/parasitics || status=1; \
	$(MAKE) -k h512-own-checks h512-own-checks-faults h512-equiv-layout h512-lanes2-sim \
	  SIGNOFF_SPEF=$(H512_TIMING)/parasitics || status=1; \
	exit $$status

signoff-drc:
	status=0; \
	$(MAKE) -k drc-windows drc-windows-fault || status=1; \
	while [ ! -f $(SIGNOFF_LOGS)/$(H512).ended ]; do sleep 30; done; \
	$(MAKE) -k h512-drc-windows h512-drc-windows-fault || status=1; \
	while [ ! -f $(SIGNOFF_LOGS)/$(GRADE).ended ]; do sleep 30; done; \
	$(MAKE) grade-drc-windows || status=1; \
	exit $$status

# Sign-off's drc draws 52 of the die's 256 windows a run, weighted by the
# layout they hold, so seeded draws leave the windows over the macros and the
# bare edges undrawn. drc_undrawn.py lists them from the draws recorded for
# Release 1.1 (drc_undrawn_windows.txt). drc_windows.py clips each window as
# sign-off does (the window grown by 0.6 um, with the tap nearest to its
# centre) and runs the kit's deck on it, up to four at a time. Two judged
# rules look past that margin, so each clip also gets context: every tap
# within 30 um on the layers ACTIVE.LUP.1 reads (WELL, ACTIVE, NSELECT,
# PSELECT), and M8 and M9 within 1 um for M8.S.8 and M9.S.8. The context is
# left out when the clips are compared with sign-off's. Every marker that
# reaches into a window must be of a rule that sign-off counted as stock in
# its draws on this design (drc_stock_rules.txt). The deck asks for eight
# threads, but on a flat clip its hierarchical mode has one cell to work on,
# so each run takes one core. One fault case draws two M2 bars 12 nm apart
# into a copy of the GDS, over u_hist0 in window 112. The other removes every
# tap within 31.6 um of a window from a copy of the GDS (the check reads taps
# from the GDS only, so the DEF is used as it is); the tap columns stand about
# 25 um apart, so this takes several neighbouring columns.
DRC_WINDOWS       := $(BUILD)/checks/drc_windows
DRC_WINDOWS_FAULT := $(BUILD)/checks/drc_windows_fault
DRC_WINDOWS_GDS   ?= $(BUILD)/flow/results/asap7/$(TOP)/eco/6_final.gds
DRC_WINDOWS_DEF   ?= $(BUILD)/flow/results/asap7/$(TOP)/eco/6_final.def
DRC_WINDOWS_LIST  ?= --windows signoff/drc_undrawn_windows.txt
DRC_GRID          ?= 16x16
DRC_FAULT_WINDOW  := 112
DRC_MACRO_LEFS    := $(foreach macro,fakeram_256x128 fakeregfile_32x46 fakeram7_128x64,\
                       --lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
DRC_LATCHUP_FAULT  := $(BUILD)/checks/drc_windows_latchup_fault
DRC_LATCHUP_WINDOW ?= 112
DRC_WINDOWS_RUN    = $(PYTHON_EXE) signoff/drc_windows.py --def $(DRC_WINDOWS_DEF) $(DRC_MACRO_LEFS) \
                       --grid $(DRC_GRID) --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc \
                       --stock signoff/drc_stock_rules.txt --jobs 4 --timeout 1800
DRC_WINDOWS_CHECK  = $(DRC_WINDOWS_RUN) $(DRC_WINDOWS_LIST)

.PHONY: drc-windows drc-windows-fault drc-windows-latchup-fault drc-windows-list
drc-windows:
	rm -rf $(DRC_WINDOWS) && mkdir -p $(DRC_WINDOWS)
	$(DRC_WINDOWS_CHECK) --gds $(DRC_WINDOWS_GDS) --out $(DRC_WINDOWS)

drc-windows-fault:
	rm -rf $(DRC_WINDOWS_FAULT) && mkdir -p $(DRC_WINDOWS_FAULT)
	$(PYTHON_EXE) tests/cases/drc_m2_spacing.py --gds $(DRC_WINDOWS_GDS) --def $(DRC_WINDOWS_DEF) \
	  --grid 16x16 --window $(DRC_FAULT_WINDOW) --out $(DRC_WINDOWS_FAULT)/$(TOP).gds
	! $(DRC_WINDOWS_CHECK) --gds $(DRC_WINDOWS_FAULT)/$(TOP).gds --select $(DRC_FAULT_WINDOW) \
	  --out $(DRC_WINDOWS_FAULT) > $(DRC_WINDOWS_FAULT)/check.txt
	cat $(DRC_WINDOWS_FAULT)/check.txt
	grep -q '^judged  window $(DRC_FAULT_WINDOW)  M2.S.1 ' $(DRC_WINDOWS_FAULT)/check.txt
	grep -q '^FAIL  windows $(DRC_FAULT_WINDOW):' $(DRC_WINDOWS_FAULT)/check.txt
	@echo "drc-windows-fault: the check failed on M2.S.1 in window $(DRC_FAULT_WINDOW)"

drc-windows-latchup-fault:
	rm -rf $(DRC_LATCHUP_FAULT) && mkdir -p $(DRC_LATCHUP_FAULT)
	$(PYTHON_EXE) tests/cases/drc_latchup_taps.py --gds $(DRC_WINDOWS_GDS) --def $(DRC_WINDOWS_DEF) \
	  --grid $(DRC_GRID) --window $(DRC_LATCHUP_WINDOW) --out $(DRC_LATCHUP_FAULT)/$(TOP).gds
	echo $(DRC_LATCHUP_WINDOW) > $(DRC_LATCHUP_FAULT)/windows.txt
	! $(DRC_WINDOWS_RUN) --windows $(DRC_LATCHUP_FAULT)/windows.txt --gds $(DRC_LATCHUP_FAULT)/$(TOP).gds \
	  --out $(DRC_LATCHUP_FAULT) > $(DRC_LATCHUP_FAULT)/check.txt
	cat $(DRC_LATCHUP_FAULT)/check.txt
	grep -q '^judged  window $(DRC_LATCHUP_WINDOW)  ACTIVE.LUP.1 ' $(DRC_LATCHUP_FAULT)/check.txt
	grep -q '^FAIL  windows $(DRC_LATCHUP_WINDOW):' $(DRC_LATCHUP_FAULT)/check.txt
	@echo "drc-windows-latchup-fault: the check failed on ACTIVE.LUP.1 in window $(DRC_LATCHUP_WINDOW)"

# The 1.1 GHz grade's windows that its own whole sign-off run did not draw
.PHONY: grade-drc-windows
grade-drc-windows:
	$(MAKE) drc-windows DRC_WINDOWS=$(GRADE_BUILD)/checks/drc_windows DRC_WINDOWS_GDS=$(GRADE_OUT)/6_final.gds \
	  DRC_WINDOWS_DEF=$(GRADE_OUT)/6_final.def DRC_WINDOWS_LIST='--undrawn-from $(BUILD)/signoff/$(GRADE)'

# The derivative's windows that its own whole sign-off run did not draw.
# Sign-off cuts the larger die into 18 x 18 windows, 324 in all.
.PHONY: h512-drc-windows
h512-drc-windows:
	$(MAKE) drc-windows DRC_WINDOWS=$(H512_BUILD)/checks/drc_windows DRC_WINDOWS_GDS=$(H512_OUT)/6_final.gds \
	  DRC_WINDOWS_DEF=$(H512_OUT)/6_final.def DRC_WINDOWS_LIST='--undrawn-from $(BUILD)/signoff/$(H512)' DRC_GRID=18x18

# The latch-up fault case on the derivative, in window 299 by a tap column
.PHONY: h512-drc-windows-fault
h512-drc-windows-fault:
	$(MAKE) drc-windows-latchup-fault DRC_LATCHUP_FAULT=$(H512_BUILD)/checks/drc_windows_latchup_fault \
	  DRC_WINDOWS_GDS=$(H512_OUT)/6_final.gds DRC_WINDOWS_DEF=$(H512_OUT)/6_final.def DRC_GRID=18x18 \
	  DRC_LATCHUP_WINDOW=299

# The grade's routed L for the integration notes, spare groups marked
.PHONY: grade-layout-picture
grade-layout-picture:
	$(MAKE) layout-picture LAYOUT_DEF=$(GRADE_OUT)/6_final.def LAYOUT_PICTURE=doc/$(GRADE)_layout.png \
	  LAYOUT_MARKED='{eco_spare_*}'

# The derivative's routed L for the integration notes, spare groups and the
# SRAM clock feed repeaters marked
.PHONY: h512-layout-picture
h512-layout-picture:
	$(MAKE) layout-picture LAYOUT_DEF=$(H512_OUT)/6_final.def LAYOUT_PICTURE=doc/$(H512)_layout.png \
	  LAYOUT_MARKED='{eco_spare_*} {macro_clock_repeater_*}'

# The list is committed; this rewrites it from the run record
drc-windows-list:
	$(PYTHON_EXE) signoff/drc_undrawn.py --record runs/08_release_1_1_eco.rst --def $(DRC_WINDOWS_DEF) \
	  --grid 16x16 --out signoff/drc_undrawn_windows.txt

# The rebuilt base must be the released Release 1.0 layout: its DEF without
# the header lines has the sha256 that Release 1.0 had (runs/07)
BASE_DEF_SHA256 := ca8b6cdeeae4b196
BASE_DEF        ?= $(FLOW_OUT)/6_final.def

.PHONY: base-check base-check-fault
base-check:
	@sha=$$(grep -v '^#' $(BASE_DEF) | sha256sum | cut -c1-16); \
	echo "base-check: $(BASE_DEF) gives $$sha, Release 1.0 $(BASE_DEF_SHA256)"; \
	test "$$sha" = $(BASE_DEF_SHA256)

base-check-fault:
	mkdir -p $(BUILD)/checks/base
	sed '0,/^COMPONENTS/s/^DESIGN .*/&\n/' $(BASE_DEF) > $(BUILD)/checks/base/6_final.def
	! $(MAKE) --no-print-directory base-check BASE_DEF=$(BUILD)/checks/base/6_final.def
	@echo "base-check-fault: the check failed on a changed DEF"

# ------------------------------------------------------------------------------
# Equivalent mutant
# ------------------------------------------------------------------------------

# The mutation check's control mutant that lets u_pilot_corr.pilot_addr change
# only while pilot_req is 0 changes no address that the calibration SRAM
# takes. A shadow register with the mutant's rule is patched into a copy of
# pilot_corr, and an induction proves that it equals pilot_addr whenever a
# request is out. The fault target breaks the shadow rule, and the proof must
# fail there.
PROOF_BUILD := $(BUILD)/proofs

.PHONY: mutant-proof mutant-proof-fault
mutant-proof:
	rm -rf $(PROOF_BUILD)/good && mkdir -p $(PROOF_BUILD)/good/rtl
	cp rtl/pilot_corr.sv $(PROOF_BUILD)/good/rtl/
	cd $(PROOF_BUILD)/good && patch -s -p1 < $(CURDIR)/tests/proofs/pilot_addr_shadow.patch
	cd $(PROOF_BUILD)/good && timeout 600 yosys -q -l proof.log -s $(CURDIR)/tests/proofs/pilot_addr.ys > /dev/null 2>&1 || true
	grep -q '^Induction step proven: SUCCESS' $(PROOF_BUILD)/good/proof.log
	@echo "mutant-proof: pilot_addr equals the mutant's address at every request"

mutant-proof-fault:
	rm -rf $(PROOF_BUILD)/fault && mkdir -p $(PROOF_BUILD)/fault/rtl
	cp rtl/pilot_corr.sv $(PROOF_BUILD)/fault/rtl/
	cd $(PROOF_BUILD)/fault && patch -s -p1 < $(CURDIR)/tests/proofs/pilot_addr_shadow.patch
	cd $(PROOF_BUILD)/fault && patch -s -p1 < $(CURDIR)/tests/proofs/pilot_addr_shadow_fault.patch
	cd $(PROOF_BUILD)/fault && timeout 600 yosys -q -l proof.log -s $(CURDIR)/tests/proofs/pilot_addr.ys > /dev/null 2>&1 || true
	! grep -q '^Induction step proven: SUCCESS' $(PROOF_BUILD)/fault/proof.log
	grep -q 'proof did fail' $(PROOF_BUILD)/fault/proof.log
	@echo "mutant-proof-fault: the proof failed on the broken shadow rule"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Three groups run side by side once the source copies are built, each in a
# make of its own, since the flow's stages must not run in parallel. The first
# runs the model, the OCC pulse count, the link reset's unit test at both
# grades' core periods, the workload with LANES = 2, the mutant proof, and
# sign-off's function groups on the Release 1.1 RTL and bench. The second runs
# the same workload with LANES = 2 and sign-off's function groups on the
# 512-vector history derivative. The third runs the base flow through global
# placement with its checks, the netlist of that flow against the 1.0 RTL,
# sign-off's early run on the placed base with the 1.0 constraints, and the
# floorplan check's own test; then the base to GDS, the Release 1.1 ECO on it,
# the ECO netlist against the 1.1 RTL and sign-off's early run on the ECO
# layout with the 1.1 constraints; then the 1.1 GHz grade's synthesis and flow
# through global placement with its checks, its placed netlist against the 1.1
# RTL and sign-off's early run on it; last the same four steps for the
# derivative against its own RTL. Each step is written to a list once it has
# passed, and the summary counts that list. The first step that fails stops
# its group, and make fails once the others have ended. The output of the
# first two groups follows the third's.
CI_BUILD  := $(BUILD)/ci
CI_PASSED := $(CI_BUILD)/passed.txt

.PHONY: ci ci-function ci-derivative ci-layout
ci:
	mkdir -p $(CI_BUILD)
	rm -f $(CI_PASSED)
	$(MAKE) eco-source h512-source
	$(MAKE) ci-function > $(CI_BUILD)/function.log 2>&1 & function=$$!; \
	$(MAKE) ci-derivative > $(CI_BUILD)/derivative.log 2>&1 & derivative=$$!; \
	$(MAKE) ci-layout; layout=$$?; \
	wait $$function; function_status=$$?; \
	wait $$derivative; derivative_status=$$?; \
	cat $(CI_BUILD)/function.log $(CI_BUILD)/derivative.log; \
	test $$layout -eq 0 && test $$function_status -eq 0 && test $$derivative_status -eq 0
	@echo "ci: $$(wc -l < $(CI_PASSED)) steps passed ($$(paste -sd ' ' $(CI_PASSED)))"

# Simulation, the model and sign-off's function groups
ci-function:
	$(MAKE) model
	echo model >> $(CI_PASSED)
	$(MAKE) occ-sim
	echo occ-sim >> $(CI_PASSED)
	$(MAKE) occ-fault
	echo occ-fault >> $(CI_PASSED)
	$(MAKE) link-reset link-reset-fault
	echo link-reset >> $(CI_PASSED)
	$(MAKE) grade-link-reset grade-link-reset-fault
	echo grade-link-reset >> $(CI_PASSED)
	$(MAKE) lanes2-sim
	echo lanes2-sim >> $(CI_PASSED)
	$(MAKE) mutant-proof mutant-proof-fault
	echo mutant-proof >> $(CI_PASSED)
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/function
	echo signoff-function >> $(CI_PASSED)

# The derivative's LANES = 2 runs and sign-off's function groups on it
ci-derivative:
	$(MAKE) h512-lanes2-sim
	echo h512-lanes2-sim >> $(CI_PASSED)
	signoff run signoff/$(H512).toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/function_h512
	echo signoff-function-h512 >> $(CI_PASSED)

# Synthesis, layout, equivalence and the early runs
ci-layout:
	$(MAKE) synth
	echo synth >> $(CI_PASSED)
	$(MAKE) ci-place
	echo ci-place >> $(CI_PASSED)
	$(MAKE) equiv NETLIST=$(BUILD)/flow/$(TOP)_3_3_place_gp.v
	echo equiv >> $(CI_PASSED)
	signoff run signoff/$(TOP)_base.toml --early $(BUILD)/flow/$(TOP)_3_3_place_gp.def --out $(CI_BUILD)/early
	echo signoff-early >> $(CI_PASSED)
	$(MAKE) floorplan-check-faults
	echo floorplan-check-faults >> $(CI_PASSED)
	$(MAKE) finish
	echo finish >> $(CI_PASSED)
	$(MAKE) eco-synth eco-function
	echo eco-function >> $(CI_PASSED)
	$(MAKE) eco-equiv
	echo eco-equiv >> $(CI_PASSED)
	signoff run signoff/$(TOP).toml --early $(ECO_OUT)/6_final.def --out $(CI_BUILD)/early_eco
	echo signoff-early-eco >> $(CI_PASSED)
	$(MAKE) capture-enable-check capture-enable-check-fault FINAL_DEF=$(ECO_OUT)/6_final.def \
	  CAPTURE_ENABLE_CORNERS=ss CAPTURE_ENABLE_SPEF=$(ECO_OUT)/6_final.spef
	echo capture-enable-eco >> $(CI_PASSED)
	$(MAKE) grade-synth
	echo grade-synth >> $(CI_PASSED)
	$(MAKE) grade-ci-place
	echo grade-ci-place >> $(CI_PASSED)
	$(MAKE) grade-equiv-layout GRADE_STAGE=3_3_place_gp
	echo grade-equiv >> $(CI_PASSED)
	signoff run signoff/$(GRADE).toml --early $(FLOW_WORK)/$(TOP)_$(GRADE)_3_3_place_gp.def --out $(CI_BUILD)/early_grade
	echo signoff-early-grade >> $(CI_PASSED)
	$(MAKE) h512-synth
	echo h512-synth >> $(CI_PASSED)
	$(MAKE) h512-ci-place h512-floorplan-fault
	echo h512-ci-place >> $(CI_PASSED)
	$(MAKE) h512-equiv-layout H512_STAGE=3_3_place_gp
	echo h512-equiv >> $(CI_PASSED)
	signoff run signoff/$(H512).toml --early $(FLOW_WORK)/$(TOP)_$(H512)_3_3_place_gp.def --out $(CI_BUILD)/early_h512
	echo signoff-early-h512 >> $(CI_PASSED)
