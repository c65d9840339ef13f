# ==============================================================================
# views.mk
# Hand-off views of the routed block for the chip
# ==============================================================================

# The routed layout (FINAL_DIR, checks.mk) and sign-off's extraction of it
# (SIGNOFF_SPEF) are the inputs. Each view is rebuilt whenever they change.
VIEWS_DIR      ?= $(BUILD)/views
VIEWS_WORK      = $(VIEWS_DIR)/work
VIEWS_SDC_DIR  ?= $(ECO_SOURCE)/constraints
FINAL_ODB      ?= $(FINAL_DIR)/6_final.odb
FINAL_GDS      ?= $(FINAL_DIR)/6_final.gds
VIEWS_SPEF     ?= $(SIGNOFF_SPEF)
VIEWS_TIMEOUT  ?= 1800

VIEWS_CLOCKS       := clk_core clk_cnv clk_ring clk_test
VIEWS_MODES        := func shift capture
VIEWS_CORNERS      := SS FF
VIEWS_SPEF_CORNERS := SS TT FF

VIEWS_TITLE_func    := Functional mode constraints of $(PART), standalone
VIEWS_TITLE_shift   := Scan shift mode constraints of $(PART), standalone
VIEWS_TITLE_capture := At-speed capture mode constraints of $(PART), standalone

VIEWS_PYTHON ?= python3
VIEWS_RUN     = timeout $(VIEWS_TIMEOUT)
VIEWS_LAYPNR  = $(VIEWS_RUN) laypnr -threads 1 -exit
VIEWS_OPENSTA = $(VIEWS_RUN) openroad -no_splash -no_init -threads 1 -exit

# laypnr's own settings for the model sessions
VIEWS_MODEL_TCL = tools/views_model.tcl

# ------------------------------------------------------------------------------
# Libraries and LEFs
# ------------------------------------------------------------------------------

VIEWS_KIT    = $(FLOW_HOME)/platforms/asap7
VIEWS_NLDM   = $(VIEWS_KIT)/lib/NLDM
VIEWS_MACROS = $(shell sed -n 's/^MACROS *= *//p' flow/config.mk)

VIEWS_LEFS = $(VIEWS_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(VIEWS_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(VIEWS_MACROS),$(VIEWS_KIT)/lef/$(macro).lef)

# The kit's clock gates pass no rising edge in OpenSTA while ENA or SE is held
# at 1, which leaves every gated register untimed in shift. Sign-off times
# them with the condition taken off GCLK's arcs, and so do the views.
VIEWS_SEQ_KIT = $(foreach corner,$(VIEWS_SPEF_CORNERS),$(foreach vt,RVT LVT SLVT, \
  $(wildcard $(VIEWS_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_*.lib)))
VIEWS_SEQ = $(addprefix $(VIEWS_WORK)/lib/,$(notdir $(VIEWS_SEQ_KIT)))

# The issues of the kit's libraries that the flow and sign-off read
VIEWS_ISSUE_AO     := 211120
VIEWS_ISSUE_INVBUF := 220122
VIEWS_ISSUE_OA     := 211120
VIEWS_ISSUE_SIMPLE := 211120

views_libs = $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SIMPLE, \
  $(wildcard $(VIEWS_NLDM)/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_$(VIEWS_ISSUE_$(family)).lib*)) \
  $(addprefix $(abspath $(VIEWS_WORK))/lib/,$(notdir $(wildcard $(VIEWS_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_*.lib)))) \
  $(foreach macro,$(VIEWS_MACROS),$(VIEWS_NLDM)/$(macro).lib)

# Session settings: the corners loaded, and the layout as the database or,
# for OpenROAD, which cannot read the router's database, as the DEF
views_corners = VIEWS_CORNERS='$(1)' \
  $(foreach corner,$(1),VIEWS_LIBS_$(corner)='$(call views_libs,$(corner))' \
  VIEWS_SPEF_$(corner)=$(abspath $(VIEWS_SPEF))/$(corner).spef)
VIEWS_FROM_DB  = VIEWS_DB=$(abspath $(FINAL_ODB)) VIEWS_DEF=
VIEWS_FROM_DEF = VIEWS_DEF=$(abspath $(FINAL_DEF)) VIEWS_LEFS='$(VIEWS_LEFS)'

$(VIEWS_WORK)/lib/%.lib: $(VIEWS_NLDM)/%.lib flow/views/clock_gate_arcs.awk
	mkdir -p $(dir $@)
	awk -f flow/views/clock_gate_arcs.awk $< > $@

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

VIEWS_LIBERTY = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(PART)_$(mode)_$(corner).lib))
VIEWS_SDC     = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(PART)_$(mode).sdc)
VIEWS_SPEFS   = $(foreach corner,$(VIEWS_SPEF_CORNERS),$(VIEWS_DIR)/$(PART)_$(corner).spef)
VIEWS_ALL     = $(VIEWS_DIR)/$(PART).gds $(VIEWS_DIR)/$(PART).lef $(VIEWS_LIBERTY) \
  $(VIEWS_DIR)/$(PART).v $(VIEWS_DIR)/$(PART)_physical.v $(VIEWS_SPEFS) $(VIEWS_SDC) \
  $(VIEWS_DIR)/$(PART)_pins.txt $(VIEWS_WORK)/sdc_read.ok

.PHONY: views views-check views-check-faults
.SECONDARY:
views: $(VIEWS_ALL)

# The stream that sign-off checked
$(VIEWS_DIR)/$(PART).gds: $(FINAL_GDS)
	mkdir -p $(dir $@)
	cp $< $@

# Sign-off's own extraction of each corner, as the timing views read it
$(VIEWS_DIR)/$(PART)_%.spef: $(VIEWS_SPEF)/%.spef
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/$(PART).lef: $(FINAL_DEF) flow/views/abstract_lef.py flow/views/def_pins.py
	mkdir -p $(dir $@)
	$(VIEWS_PYTHON) flow/views/abstract_lef.py --def $(FINAL_DEF) --tech-lef $(firstword $(VIEWS_LEFS)) \
	  --obstruct "M1 M2 M3 M4 M5 M6 M7" --supply-layer M8 --clocks $(VIEWS_CLOCKS) --out $@

$(VIEWS_DIR)/$(PART)_pins.txt: $(FINAL_DEF) flow/views/pin_table.py flow/views/def_pins.py
	mkdir -p $(dir $@)
	$(VIEWS_PYTHON) flow/views/pin_table.py --def $(FINAL_DEF) --out $@

# The router writes both netlists; its own header line gives way to ours
$(VIEWS_DIR)/$(PART).v $(VIEWS_DIR)/$(PART)_physical.v &: $(FINAL_ODB) flow/views/netlist.tcl flow/views/stamp.py
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_FROM_DB) VIEWS_NETLIST=$(abspath $(VIEWS_WORK))/$(PART).v \
	  VIEWS_NETLIST_PHYSICAL=$(abspath $(VIEWS_WORK))/$(PART)_physical.v \
	  $(VIEWS_LAYPNR) flow/views/netlist.tcl > $(VIEWS_WORK)/netlist.log 2>&1
	$(VIEWS_PYTHON) flow/views/stamp.py --in $(VIEWS_WORK)/$(PART).v --out $(VIEWS_DIR)/$(PART).v \
	  --title "Final netlist of $(PART) without fill, decap and tap cells" --generator flow/views/netlist.tcl
	$(VIEWS_PYTHON) flow/views/stamp.py --in $(VIEWS_WORK)/$(PART)_physical.v --out $(VIEWS_DIR)/$(PART)_physical.v \
	  --title "Final netlist of $(PART) with every cell" --generator flow/views/netlist.tcl

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port budgets' reference pins, picked with SS, TT and FF loaded
$(VIEWS_WORK)/arrivals_%.txt: $(VIEWS_SDC_DIR)/$(PART)_%.sdc $(VIEWS_SDC_DIR)/$(TOP)_common.sdc $(FINAL_DEF) \
  flow/views/arrivals.tcl flow/views/load_layout.tcl $(VIEWS_SEQ)
	mkdir -p $(dir $@)
	$(call views_corners,$(VIEWS_SPEF_CORNERS)) $(VIEWS_FROM_DEF) VIEWS_MODE_SDC=$< VIEWS_ARRIVALS=$(abspath $@).new \
	  $(VIEWS_OPENSTA) flow/views/arrivals.tcl > $(VIEWS_WORK)/arrivals_$*.log 2>&1
	mv $@.new $@

$(VIEWS_DIR)/$(PART)_%.sdc: $(VIEWS_SDC_DIR)/$(PART)_%.sdc $(VIEWS_WORK)/arrivals_%.txt flow/views/flatten_sdc.py
	$(VIEWS_PYTHON) flow/views/flatten_sdc.py --sdc $< --arrivals $(VIEWS_WORK)/arrivals_$*.txt \
	  --title "$(VIEWS_TITLE_$*)" --out $@

$(VIEWS_WORK)/$(PART)_%_model.sdc: $(VIEWS_SDC_DIR)/$(PART)_%.sdc $(VIEWS_WORK)/arrivals_%.txt flow/views/flatten_sdc.py
	$(VIEWS_PYTHON) flow/views/flatten_sdc.py --sdc $< --arrivals $(VIEWS_WORK)/arrivals_$*.txt \
	  --title "Constraints of the $* timing model of $(PART)" --no-driving-cell --out $@

# OpenSTA reads each standalone SDC on the final netlist without a warning
$(VIEWS_WORK)/sdc_read.ok: $(VIEWS_SDC) $(VIEWS_DIR)/$(PART).v flow/views/read_sdc.tcl
	status=0; \
	for mode in $(VIEWS_MODES); do \
	  VIEWS_LIBS='$(call views_libs,SS)' VIEWS_NETLIST=$(VIEWS_DIR)/$(PART).v VIEWS_TOP=$(TOP) \
	    VIEWS_SDC=$(VIEWS_DIR)/$(PART)_$$mode.sdc $(VIEWS_RUN) sta -no_init -no_splash -exit flow/views/read_sdc.tcl \
	    > $(VIEWS_WORK)/sdc_read_$$mode.log 2>&1 || status=1; \
	  sed -n '/^reading the constraints/,$$p' $(VIEWS_WORK)/sdc_read_$$mode.log > $(VIEWS_WORK)/sdc_read_$$mode.txt; \
	  if grep -q -i -E 'warning|error' $(VIEWS_WORK)/sdc_read_$$mode.txt || ! grep -q '^constraints read' $(VIEWS_WORK)/sdc_read_$$mode.txt; then \
	    cat $(VIEWS_WORK)/sdc_read_$$mode.txt; echo "views: OpenSTA did not read $(PART)_$$mode.sdc cleanly"; status=1; \
	  fi; \
	done; \
	[ $$status = 0 ] && touch $@

# ------------------------------------------------------------------------------
# Timing models and their reference
# ------------------------------------------------------------------------------

# One session a mode and corner, each with that corner alone loaded
define views_timing
$(VIEWS_DIR)/$(PART)_$(1)_$(2).lib: $(VIEWS_WORK)/$(PART)_$(1)_model.sdc $(FINAL_ODB) $(VIEWS_SPEF)/$(2).spef \
  flow/views/timing_model.tcl flow/views/load_layout.tcl flow/views/stamp.py $(VIEWS_MODEL_TCL) $(VIEWS_SEQ)
	$$(call views_corners,$(2)) $$(VIEWS_FROM_DB) VIEWS_MODEL_SDC=$$(abspath $$<) VIEWS_CELL=$(TOP) \
	  VIEWS_MODEL_TCL=$$(abspath $(VIEWS_MODEL_TCL)) \
	  VIEWS_MODEL_NAME=$(PART)_$(1)_$(2) VIEWS_MODEL=$$(abspath $(VIEWS_WORK))/$(PART)_$(1)_$(2).lib \
	  $$(VIEWS_LAYPNR) flow/views/timing_model.tcl > $(VIEWS_WORK)/model_$(1)_$(2).log 2>&1
	$$(VIEWS_PYTHON) flow/views/stamp.py --in $(VIEWS_WORK)/$(PART)_$(1)_$(2).lib --out $$@ \
	  --title "Timing model of $(PART), $(1) mode, $(2) corner" --generator flow/views/timing_model.tcl

$(VIEWS_WORK)/ports_$(1)_$(2).txt: $(VIEWS_WORK)/$(PART)_$(1)_model.sdc $(FINAL_DEF) $(VIEWS_SPEF)/$(2).spef \
  flow/views/port_timing.tcl flow/views/load_layout.tcl $(VIEWS_SEQ)
	$$(call views_corners,$(2)) $$(VIEWS_FROM_DEF) VIEWS_MODEL_SDC=$$(abspath $$<) \
	  VIEWS_PORT_TIMING=$$(abspath $$@).new $$(VIEWS_OPENSTA) flow/views/port_timing.tcl \
	  > $(VIEWS_WORK)/ports_$(1)_$(2).log 2>&1
	mv $$@.new $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_timing,$(mode),$(corner)))))

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

VIEWS_PORTS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/ports_$(mode)_$(corner).txt))

views_check = $(VIEWS_PYTHON) signoff/check_views.py --def $(FINAL_DEF) --lef $(1) --clocks $(VIEWS_CLOCKS) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
  --lib $(mode):$(corner):$(2)/$(PART)_$(mode)_$(corner).lib:$(VIEWS_WORK)/ports_$(mode)_$(corner).txt:$(VIEWS_DIR)/$(PART)_$(mode).sdc))

views-check: $(VIEWS_ALL) $(VIEWS_PORTS)
	$(call views_check,$(VIEWS_DIR)/$(PART).lef,$(VIEWS_DIR))

# The same check on views spoilt by tests/cases/views_faults.sed: it must
# fail, and name each fault
VIEWS_FAULTS = $(VIEWS_WORK)/faults

views-check-faults: $(VIEWS_ALL) $(VIEWS_PORTS)
	rm -rf $(VIEWS_FAULTS)
	mkdir -p $(VIEWS_FAULTS)
	sed -f tests/cases/views_lef_faults.sed $(VIEWS_DIR)/$(PART).lef > $(VIEWS_FAULTS)/$(PART).lef
	for lib in $(notdir $(VIEWS_LIBERTY)); do cp $(VIEWS_DIR)/$$lib $(VIEWS_FAULTS)/$$lib; done
	sed -f tests/cases/views_lib_faults.sed $(VIEWS_DIR)/$(PART)_shift_FF.lib > $(VIEWS_FAULTS)/$(PART)_shift_FF.lib
	if $(call views_check,$(VIEWS_FAULTS)/$(PART).lef,$(VIEWS_FAULTS)) > $(VIEWS_FAULTS)/check.log; then \
	  cat $(VIEWS_FAULTS)/check.log; echo "views-check-faults: the check passed spoilt views"; exit 1; \
	fi
	grep FAIL $(VIEWS_FAULTS)/check.log
	grep -q "FAIL lef: pin cnv_tx_valid" $(VIEWS_FAULTS)/check.log
	grep -q "FAIL lef: pin rst_core_n direction" $(VIEWS_FAULTS)/check.log
	grep -q "FAIL lef: pin clk_core use SIGNAL, expected CLOCK" $(VIEWS_FAULTS)/check.log
	grep -q "FAIL lef: obstruction on M3 lies in the notch" $(VIEWS_FAULTS)/check.log
	grep -q "FAIL lib shift FF: port test_double_pulse is missing" $(VIEWS_FAULTS)/check.log
	grep -q "FAIL lib shift FF: clk_test is not a clock" $(VIEWS_FAULTS)/check.log
	grep -q "FAIL lib shift FF: setup scan_in\[3\] clk_test rise" $(VIEWS_FAULTS)/check.log
	@echo "views-check-faults: every fault was found"
