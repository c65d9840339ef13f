# ==============================================================================
# checks.mk
# Own checks of the final layout and netlist
# ==============================================================================

CHECK_BUILD   ?= $(BUILD)/checks
FINAL_DIR     ?= $(BUILD)/flow/results/asap7/$(TOP)/eco
FINAL_DEF     ?= $(FINAL_DIR)/6_final.def
FINAL_NETLIST ?= $(FINAL_DIR)/6_final.v
CHECK_PYTHON  ?= python3

# clk_core period of the part in ps, 909 for the 1.1 GHz grade
CORE_PERIOD_PS ?= 1000

KIT_MODELS   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS = $(sort $(wildcard rtl/models/*.sv))
CELL_MODELS  = --models $(KIT_MODELS) --macro-models $(MACRO_MODELS)

# Every run is bounded, and a run cut off by its bound fails
CHECK_TIMEOUT ?= 1800
BOUNDED        = timeout $(CHECK_TIMEOUT)

# Four-state simulation from unknown registers and memories. Netlists run on
# the kit's models without their timing.
POPPY_RTL     = $(BOUNDED) poppy sim --timescale 1ps/1fs --seed 1 --threads 4
POPPY_NETLIST = $(POPPY_RTL) -nospecify

.PHONY: own-checks own-checks-faults
.PHONY: slvt-check slvt-check-fault utilization-check
.PHONY: clock-check clock-check-fault
.PHONY: scan-chains scan-flush scan-flush-fault
.PHONY: reset-x reset-x-rtl reset-x-netlist reset-x-fault link-reset link-reset-fault
.PHONY: occ-netlist occ-netlist-fault

# ------------------------------------------------------------------------------
# All of them
# ------------------------------------------------------------------------------

# -k runs every check, and make still fails if one of them failed
own-checks:
	$(MAKE) -k slvt-check utilization-check clock-check scan-flush reset-x link-reset occ-netlist \
	  capture-enable-check

own-checks-faults:
	$(MAKE) -k slvt-check-fault clock-check-fault scan-flush-fault reset-x-fault link-reset-fault occ-netlist-fault \
	  capture-enable-check-fault

# ------------------------------------------------------------------------------
# SLVT share and utilization
# ------------------------------------------------------------------------------

slvt-check:
	$(CHECK_PYTHON) signoff/check_slvt.py --def $(FINAL_DEF) --limit 25

slvt-check-fault:
	! $(CHECK_PYTHON) signoff/check_slvt.py --def tests/cases/slvt_heavy.def --limit 25
	@echo "slvt-check-fault: the check failed on the faulty layout"

# The floorplan check of the layout flow, on the final DEF
utilization-check:
	$(MAKE) floorplan-check PLACED=$(abspath $(FINAL_DEF))

# ------------------------------------------------------------------------------
# Clock insertion, skew and tree slew
# ------------------------------------------------------------------------------

CLOCK_DEF      ?= $(FINAL_DEF)
CLOCK_CORNERS  ?= ss ff tt
CLOCK_MODES    ?= func shift capture
CLOCK_BUILD     = $(CHECK_BUILD)/clocks
SIGNOFF_SPEF   ?= $(BUILD)/signoff/$(PART)/parasitics

# Mode constraints of the part, named PREFIX_MODE.sdc
CHECK_SDC_PREFIX ?= $(ECO_SOURCE)/constraints/$(PART)

# Parasitics: spef reads sign-off's extraction of each corner and otherwise
# extracts once (ASAP7 has one set of rules); placement estimates them on a
# layout that is not yet routed, which is for development only.
CLOCK_RC ?= spef

clock_run = env CHECK_DEF=$(CLOCK_DEF) CHECK_SDC=$(3) CHECK_MODE=$(2) CHECK_CORNER=$(1) \
  CHECK_REPORT=$(CLOCK_BUILD)/$(1)_$(2).txt $(4) \
  $(BOUNDED) openroad -no_init -exit signoff/check_clocks.tcl > $(CLOCK_BUILD)/$(1)_$(2).log 2>&1

clock-check: eco-source
	rm -rf $(CLOCK_BUILD)
	mkdir -p $(CLOCK_BUILD)
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  for mode in $(CLOCK_MODES); do \
	    spef=$(SIGNOFF_SPEF)/$$(echo $$corner | tr a-z A-Z).spef; \
	    if [ "$(CLOCK_RC)" = placement ]; then rc="CHECK_RC=placement"; \
	    elif [ -f $$spef ]; then rc="CHECK_RC=spef CHECK_SPEF=$$spef"; \
	    elif [ -f $(CLOCK_BUILD)/extracted.spef ]; then rc="CHECK_RC=spef CHECK_SPEF=$(CLOCK_BUILD)/extracted.spef"; \
	    else rc="CHECK_RC=extract CHECK_SPEF_OUT=$(CLOCK_BUILD)/extracted.spef"; fi; \
	    $(call clock_run,$${corner},$${mode},$(CHECK_SDC_PREFIX)_$${mode}.sdc,$$rc) || status=1; \
	    if [ -f $(CLOCK_BUILD)/$${corner}_$$mode.txt ]; then cat $(CLOCK_BUILD)/$${corner}_$$mode.txt; \
	    else tail -n 3 $(CLOCK_BUILD)/$${corner}_$$mode.log; status=1; fi; \
	    echo; \
	  done; \
	done; \
	exit $$status

# The same check under a clock path slew limit that no tree meets, under a
# late derate that takes the derated clk_test insertion over its limit while
# the plain figure stays under it, and without the late derate
clock-check-fault:
	mkdir -p $(CLOCK_BUILD)-fault
	if $(MAKE) --no-print-directory clock_fault_run; then \
	  echo "clock-check-fault: the check passed a 5 ps clock slew limit"; exit 1; \
	fi
	grep -q "FAIL  clk_core slew" $(CLOCK_BUILD)-fault/ss_capture.txt
	grep -q "FAIL  clk_cnv slew" $(CLOCK_BUILD)-fault/ss_capture.txt
	if $(MAKE) --no-print-directory clock_derate_fault_run; then \
	  echo "clock-check-fault: the check passed a derated insertion over the limit"; exit 1; \
	fi
	grep -q "FAIL  clk_test insertion .* derated" $(CLOCK_BUILD)-fault/ss_shift.txt
	awk '$$1 == "clk_test" && $$4 <= 350 {plain = 1} END {exit !plain}' $(CLOCK_BUILD)-fault/ss_shift.txt
	if $(MAKE) --no-print-directory clock_derate_fault_run CLOCK_FAULT_SDC=tests/cases/clock_no_derate.sdc; then \
	  echo "clock-check-fault: the check passed constraints without the late derate"; exit 1; \
	fi
	grep -q "FAIL  clk_test derated insertion .* is not 1.05 x the plain" $(CLOCK_BUILD)-fault/ss_shift.txt
	@echo "clock-check-fault: the check failed on the slew limit, the derated insertion and the missing derate"

.PHONY: clock_fault_run
clock_fault_run: CLOCK_BUILD = $(CHECK_BUILD)/clocks-fault
clock_fault_run:
	$(call clock_run,ss,capture,tests/cases/clock_slew_limit.sdc,CHECK_RC=$(if $(filter placement,$(CLOCK_RC)),placement,extract CHECK_SPEF_OUT=$(CLOCK_BUILD)/extracted.spef))
	cat $(CLOCK_BUILD)/ss_capture.txt

# On the extraction of the run above
CLOCK_FAULT_SDC ?= tests/cases/clock_late_derate.sdc

.PHONY: clock_derate_fault_run
clock_derate_fault_run: CLOCK_BUILD = $(CHECK_BUILD)/clocks-fault
clock_derate_fault_run:
	$(call clock_run,ss,shift,$(CLOCK_FAULT_SDC),CHECK_RC=$(if $(filter placement,$(CLOCK_RC)),placement,spef CHECK_SPEF=$(CLOCK_BUILD)/extracted.spef))
	cat $(CLOCK_BUILD)/ss_shift.txt

# ------------------------------------------------------------------------------
# Netlist for simulation
# ------------------------------------------------------------------------------

SIM_BUILD   = $(CHECK_BUILD)/netlist
SIM_NETLIST = $(SIM_BUILD)/$(TOP).v

$(SIM_NETLIST): $(FINAL_NETLIST) signoff/sim_netlist.py signoff/netlist.py
	mkdir -p $(SIM_BUILD)
	$(CHECK_PYTHON) signoff/sim_netlist.py --netlist $< --out $@.new $(CELL_MODELS) --list $(SIM_BUILD)/netlist.f
	sed -i 's|$(abspath $@).new$$|$(abspath $@)|' $(SIM_BUILD)/netlist.f
	mv $@.new $@

# ------------------------------------------------------------------------------
# Scan chains and flush
# ------------------------------------------------------------------------------

SCAN_BUILD = $(CHECK_BUILD)/scan

scan-chains: $(SIM_NETLIST)
	mkdir -p $(SCAN_BUILD)
	$(CHECK_PYTHON) signoff/scan_chains.py --netlist $(SIM_NETLIST) $(CELL_MODELS) --chains 16 --spread 1.1 \
	  --table $(SCAN_BUILD)/chains.hex

scan-flush: scan-chains
	$(POPPY_NETLIST) --top scan_flush_tb -f $(SIM_BUILD)/netlist.f tests/scan/scan_flush_tb.sv \
	  +chains=$(SCAN_BUILD)/chains.hex > $(SCAN_BUILD)/flush.log 2>&1 || true
	grep -E '^chain [0-9]+:' $(SCAN_BUILD)/flush.log || true
	tail -n 1 $(SCAN_BUILD)/flush.log
	tail -n 1 $(SCAN_BUILD)/flush.log | grep -q '^SCAN FLUSH PASS'

# One scan input moved to another net: the trace must find the chain cut,
# and the flush, with the good netlist's chains, must see wrong bits on the
# chain that holds the moved flop
SCAN_FAULT       = tests/cases/scan_broken_chain.txt
SCAN_FAULT_BUILD = $(SCAN_BUILD)/fault

scan-flush-fault: scan-chains
	rm -rf $(SCAN_FAULT_BUILD)
	mkdir -p $(SCAN_FAULT_BUILD)
	$(CHECK_PYTHON) signoff/sim_netlist.py --netlist $(FINAL_NETLIST) --out $(SCAN_FAULT_BUILD)/$(TOP).v $(CELL_MODELS) \
	  --list $(SCAN_FAULT_BUILD)/netlist.f --reconnect $(SCAN_FAULT)
	if $(CHECK_PYTHON) signoff/scan_chains.py --netlist $(SCAN_FAULT_BUILD)/$(TOP).v $(CELL_MODELS) \
	  > $(SCAN_FAULT_BUILD)/trace.log; then \
	  echo "scan-flush-fault: the trace passed a cut chain"; exit 1; \
	fi
	grep FAIL $(SCAN_FAULT_BUILD)/trace.log
	$(CHECK_PYTHON) signoff/scan_chains.py --netlist $(SIM_NETLIST) $(CELL_MODELS) \
	  --locate "$$(grep -v '^#' $(SCAN_FAULT) | awk 'NF {print $$1; exit}')" | grep '^located' > $(SCAN_FAULT_BUILD)/located.txt
	$(POPPY_NETLIST) --top scan_flush_tb -f $(SCAN_FAULT_BUILD)/netlist.f tests/scan/scan_flush_tb.sv \
	  +chains=$(SCAN_BUILD)/chains.hex > $(SCAN_FAULT_BUILD)/flush.log 2>&1 || true
	chain=$$(awk '{print $$NF}' $(SCAN_FAULT_BUILD)/located.txt); \
	grep "^chain $$chain:" $(SCAN_FAULT_BUILD)/flush.log; \
	grep -q "^chain $$chain: .*, [1-9][0-9]* wrong$$" $(SCAN_FAULT_BUILD)/flush.log
	tail -n 1 $(SCAN_FAULT_BUILD)/flush.log | grep '^SCAN FLUSH FAIL'
	@echo "scan-flush-fault: the trace and the flush failed on the cut chain"

# ------------------------------------------------------------------------------
# No unknown control output after reset
# ------------------------------------------------------------------------------

RESET_BUILD = $(CHECK_BUILD)/reset
CHECK_DESIGN ?= $(ECO_SOURCE)/design.json
RESET_RTL_FILES   = tests/cells/asap7_cells.sv $(shell $(CHECK_PYTHON) -c "import json; print(' '.join(json.load(open('$(CHECK_DESIGN)'))['files']))")

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl: eco-source
	mkdir -p $(RESET_BUILD)
	printf '%s\n' $(RESET_RTL_FILES) > $(RESET_BUILD)/rtl.f
	$(POPPY_RTL) --top reset_tb -f $(RESET_BUILD)/rtl.f tests/reset/reset_tb.sv > $(RESET_BUILD)/rtl.log 2>&1 || true
	tail -n 1 $(RESET_BUILD)/rtl.log
	tail -n 1 $(RESET_BUILD)/rtl.log | grep -q '^RESET X PASS'

# The chains are filled for as many shifts as the longest of them, and some more
reset-x-netlist: scan-chains
	mkdir -p $(RESET_BUILD)
	longest=$$($(CHECK_PYTHON) -c "import sys; print(max(int(line, 16) & 0xffff for line in open(sys.argv[1])))" \
	  $(SCAN_BUILD)/chains.hex); \
	$(POPPY_NETLIST) --top reset_tb -f $(SIM_BUILD)/netlist.f tests/reset/reset_tb.sv +shift_cycles=$$((longest + 8)) \
	  > $(RESET_BUILD)/netlist.log 2>&1 || true
	tail -n 1 $(RESET_BUILD)/netlist.log
	tail -n 1 $(RESET_BUILD)/netlist.log | grep -q '^RESET X PASS'

RESET_FAULT = tests/faults/reset_read_pointer.patch
RESET_FIFO  = $(filter %/rtl/async_fifo.sv,$(RESET_RTL_FILES))

reset-x-fault: eco-source
	rm -rf $(RESET_BUILD)/fault
	mkdir -p $(RESET_BUILD)/fault/rtl
	cp $(RESET_FIFO) $(RESET_BUILD)/fault/rtl/async_fifo.sv
	cd $(RESET_BUILD)/fault && patch -p1 < $(CURDIR)/$(RESET_FAULT)
	printf '%s\n' $(patsubst $(RESET_FIFO),$(RESET_BUILD)/fault/rtl/async_fifo.sv,$(RESET_RTL_FILES)) \
	  > $(RESET_BUILD)/fault/rtl.f
	grep -q '^$(RESET_BUILD)/fault/rtl/async_fifo.sv$$' $(RESET_BUILD)/fault/rtl.f
	$(POPPY_RTL) --top reset_tb -f $(RESET_BUILD)/fault/rtl.f tests/reset/reset_tb.sv > $(RESET_BUILD)/fault/rtl.log 2>&1 || true
	tail -n 3 $(RESET_BUILD)/fault/rtl.log
	tail -n 1 $(RESET_BUILD)/fault/rtl.log | grep -q '^RESET X FAIL'
	@echo "reset-x-fault: the testbench failed on the lost reset"

# ------------------------------------------------------------------------------
# Order of stop, clear and release in the link resets
# ------------------------------------------------------------------------------

# clk_core at the part's period, the converter and ring clocks at their longest
LINK_BUILD = $(CHECK_BUILD)/link
LINK_FILES = rtl/synchronizer.sv rtl/link_reset.sv tests/reset/link_reset_tb.sv
LINK_SIM   = $(POPPY_RTL) --top link_reset_tb -GCORE_PERIOD=$(CORE_PERIOD_PS)
LINK_CLOCK = grep -qx "link_reset_tb: clk_core $$(printf '%.1f' $(CORE_PERIOD_PS)) ps"

link-reset:
	mkdir -p $(LINK_BUILD)
	$(LINK_SIM) $(LINK_FILES) > $(LINK_BUILD)/rtl.log 2>&1 || true
	grep -E '^(link_reset_tb|core-|slow-lead)' $(LINK_BUILD)/rtl.log || true
	tail -n 1 $(LINK_BUILD)/rtl.log
	$(LINK_CLOCK) $(LINK_BUILD)/rtl.log
	tail -n 1 $(LINK_BUILD)/rtl.log | grep -q '^LINK RESET PASS'

# The early clear and the short settle count, each patched into a copy of
# link_reset. $(1) the patch in tests/faults, $(2) what the testbench must print.
link_fault_run = \
  mkdir -p $(LINK_BUILD)/fault/$(1)/rtl && \
  cp rtl/link_reset.sv $(LINK_BUILD)/fault/$(1)/rtl/link_reset.sv && \
  (cd $(LINK_BUILD)/fault/$(1) && patch -s -p1 < $(CURDIR)/tests/faults/$(1).patch) && \
  { $(LINK_SIM) rtl/synchronizer.sv $(LINK_BUILD)/fault/$(1)/rtl/link_reset.sv tests/reset/link_reset_tb.sv \
      > $(LINK_BUILD)/fault/$(1)/rtl.log 2>&1 || true; } && \
  grep -m 3 '$(2)' $(LINK_BUILD)/fault/$(1)/rtl.log && \
  tail -n 1 $(LINK_BUILD)/fault/$(1)/rtl.log && \
  $(LINK_CLOCK) $(LINK_BUILD)/fault/$(1)/rtl.log && \
  tail -n 1 $(LINK_BUILD)/fault/$(1)/rtl.log | grep -q '^LINK RESET FAIL'

link-reset-fault:
	rm -rf $(LINK_BUILD)/fault
	$(call link_fault_run,link_early_clear,side cleared before both sides stopped)
	$(call link_fault_run,link_short_settle,settle count ran out with a stale acknowledge high)
	@echo "link-reset-fault: the testbench failed on the early clear and the short settle count with clk_core at $(CORE_PERIOD_PS) ps"

# ------------------------------------------------------------------------------
# Clock controllers cut out of the netlist
# ------------------------------------------------------------------------------

OCC_NETLIST_BUILD = $(CHECK_BUILD)/occ
OCC_PORTS = clk_test=clk_test test_mode=test_mode scan_en=scan_en double_pulse=test_double_pulse

# Each controller with its PLL clock's period: core CORE_PERIOD_PS, cnv 2034.5 ps.
# $(1) build folder, $(2) netlist, $(3) controller, $(4) chem clock, $(5) period
occ_netlist_run = \
  $(CHECK_PYTHON) signoff/extract_occ.py --netlist $(2) $(CELL_MODELS) --instance u_occ_$(3) \
    --ports clk_pll=$(4) $(OCC_PORTS) --out $(1)/occ_$(3).v && \
  { head -n 6 $(SIM_BUILD)/netlist.f; echo $(abspath $(1))/occ_$(3).v; echo $(CURDIR)/tests/occ/occ_tb.sv; } > $(1)/occ_$(3).f && \
  { $(POPPY_NETLIST) --top occ_tb -f $(1)/occ_$(3).f +period_ps=$(5) > $(1)/occ_$(3).log 2>&1 || true; } && \
  tail -n 1 $(1)/occ_$(3).log

occ-netlist: $(SIM_NETLIST)
	rm -rf $(OCC_NETLIST_BUILD)
	mkdir -p $(OCC_NETLIST_BUILD)
	$(call occ_netlist_run,$(OCC_NETLIST_BUILD),$(SIM_NETLIST),core,clk_core,$(CORE_PERIOD_PS))
	$(call occ_netlist_run,$(OCC_NETLIST_BUILD),$(SIM_NETLIST),cnv,clk_cnv,2034.5)
	tail -n 1 $(OCC_NETLIST_BUILD)/occ_core.log | grep -q '^OCC PASS'
	tail -n 1 $(OCC_NETLIST_BUILD)/occ_cnv.log | grep -q '^OCC PASS'

OCC_NETLIST_FAULT = tests/cases/occ_netlist_select.txt

occ-netlist-fault: $(SIM_NETLIST)
	rm -rf $(OCC_NETLIST_BUILD)/fault
	mkdir -p $(OCC_NETLIST_BUILD)/fault
	$(CHECK_PYTHON) signoff/sim_netlist.py --netlist $(FINAL_NETLIST) --out $(OCC_NETLIST_BUILD)/fault/$(TOP).v \
	  $(CELL_MODELS) --reconnect $(OCC_NETLIST_FAULT)
	$(call occ_netlist_run,$(OCC_NETLIST_BUILD)/fault,$(OCC_NETLIST_BUILD)/fault/$(TOP).v,core,clk_core,$(CORE_PERIOD_PS))
	tail -n 1 $(OCC_NETLIST_BUILD)/fault/occ_core.log | grep -q '^OCC FAIL'
	@echo "occ-netlist-fault: the testbench failed on the miswired clock mux"
