# ==============================================================================
# occ.mk
# Poppy runs of the OCC pulse-count testbench
# ==============================================================================

OCC_BUILD   ?= build/occ
OCC_SEED    ?= 1
OCC_PERIODS ?= 909 1000 2034.5
OCC_CELLS    = tests/cells/asap7_cells.sv rtl/clock_gate.sv rtl/clock_mux.sv
OCC_SIM      = poppy sim --top occ_tb --timescale 1ps/1fs --seed $(OCC_SEED)

.PHONY: occ-sim occ-fault

# ------------------------------------------------------------------------------
# RTL, the clock periods of both grades
# ------------------------------------------------------------------------------

occ-sim:
	mkdir -p $(OCC_BUILD)
	printf '%s\n' $(OCC_CELLS) rtl/occ.sv tests/occ/occ_tb.sv > $(OCC_BUILD)/occ.f
	status=0; \
	for period in $(OCC_PERIODS); do \
	  $(OCC_SIM) -f $(OCC_BUILD)/occ.f +period_ps=$$period > $(OCC_BUILD)/occ_$$period.log 2>&1; \
	  tail -n 1 $(OCC_BUILD)/occ_$$period.log; \
	  tail -n 1 $(OCC_BUILD)/occ_$$period.log | grep -q '^OCC PASS' || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Deliberate fault: passes only when the testbench reports the failure
# ------------------------------------------------------------------------------

occ-fault:
	rm -rf $(OCC_BUILD)/fault
	mkdir -p $(OCC_BUILD)/fault/rtl
	cp rtl/occ.sv $(OCC_BUILD)/fault/rtl/occ.sv
	cd $(OCC_BUILD)/fault && patch -p1 < $(CURDIR)/tests/faults/occ_third_pulse.patch
	printf '%s\n' $(OCC_CELLS) $(OCC_BUILD)/fault/rtl/occ.sv tests/occ/occ_tb.sv > $(OCC_BUILD)/fault/occ.f
	$(OCC_SIM) -f $(OCC_BUILD)/fault/occ.f +period_ps=1000 > $(OCC_BUILD)/fault/occ.log 2>&1 || true
	tail -n 1 $(OCC_BUILD)/fault/occ.log
	tail -n 1 $(OCC_BUILD)/fault/occ.log | grep -q '^OCC FAIL'
