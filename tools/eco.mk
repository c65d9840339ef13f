# ==============================================================================
# eco.mk
# Release 1.1 ECO: synthesis, logic patch, layout ECO and equivalence
# ==============================================================================

ECO_BUILD := $(BUILD)/eco
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_PATCH := $(ECO_BUILD)/patch
ECO_OUT    = $(FLOW_WORK)/results/asap7/$(TOP)/eco

ORFS_ECO = $(ORFS) FLOW_VARIANT=eco

.PHONY: eco-synth eco-patch eco-function eco-equiv eco-equiv-fault eco-repair

# The Release 1.1 RTL synthesized whole, the reference of the equivalence
# checks, with the same script and settings as the base
eco-synth: eco-source
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$$(ls $(ECO_SOURCE)/rtl/*.sv | sort | tr '\n' ' ')"

# The logic patch as cells, and as Tcl data for the layout ECO
eco-patch:
	mkdir -p $(ECO_PATCH)
	gatesyn tools/eco_patch.tcl $(ECO_PATCH) > $(ECO_PATCH)/synth.log 2>&1 || { tail -20 $(ECO_PATCH)/synth.log; exit 1; }
	grep -E "FLOW-04[0-4]|PROOF-001" $(ECO_PATCH)/synth.log
	$(PYTHON) flow/eco_patch_cells.py $(ECO_PATCH)/underflow_patch.v $(ECO_PATCH)/underflow_patch.tcl

# The patch and the spare cells on the Release 1.0 layout, routed, then the
# final report and GDS of the eco variant of the flow
ECO_SDC_FILE = $(abspath $(ECO_SOURCE)/constraints/$(TOP)_flow.sdc)

eco-function: eco-source eco-patch
	mkdir -p $(ECO_OUT)
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco_function.tcl) RUN_LOG_NAME_STEM=6_eco_function \
	  ECO_BASE=$(FLOW_OUT)/6_final.odb ECO_PATCH=$(abspath $(ECO_PATCH))/underflow_patch.tcl \
	  ECO_SDC=$(ECO_SDC_FILE) ECO_RECORD=$(abspath $(ECO_BUILD))/eco_function.txt
	cp $(ECO_OUT)/6_1_fill.sdc $(ECO_OUT)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds
	$(KLAYOUT_PY) flow/gds_pins.py $(ECO_OUT)/6_final.gds

# The ECO netlist, spare cells left out, proved equal to the 1.1 RTL with the
# hints of the 1.1 synthesis, as the 1.0 netlist was with its own
ECO_EQUIV_NETLIST := $(ECO_BUILD)/equiv_netlist/$(TOP).v

eco-equiv:
	mkdir -p $(dir $(ECO_EQUIV_NETLIST))
	$(PYTHON) signoff/remove_spares.py eco_spare_ $(ECO_OUT)/6_final.v $(ECO_EQUIV_NETLIST)
	$(MAKE) equiv NETLIST=$(ECO_EQUIV_NETLIST) SYNTH_DIR=$(ECO_BUILD)/equiv HINTS=$(ECO_SYNTH)/hints \
	  RTL_FILES="$$(ls $(ECO_SOURCE)/rtl/*.sv | sort | tr '\n' ' ')"

# Timing repair on the ECO layout with sign-off's parasitics, as the base's
# repair stage (flow/eco.tcl); every repair starts from the layout the
# function ECO left
eco-repair:
	if [ ! -f $(ECO_OUT)/6_pre_repair.odb ] || [ $(FLOW_LOG)/../eco/6_report.log -nt $(ECO_OUT)/6_pre_repair.odb ]; then \
	  cp $(ECO_OUT)/6_final.odb $(ECO_OUT)/6_pre_repair.odb; \
	fi
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco_repair ECO_FROM=6_pre_repair \
	  ECO_SDC=$(abspath $(ECO_SOURCE))/constraints/$(TOP)_shift.sdc ECO_PARASITICS=$(abspath $(ECO_PARASITICS)) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_REPAIR_ARGS='$(ECO_REPAIR_ARGS)'
	$(ORFS_ECO) do-gds
	$(KLAYOUT_PY) flow/gds_pins.py $(ECO_OUT)/6_final.gds

# The same proof must be refuted when the patch's transmit reset tap is made by
# moving a pin rather than adding one: the base inverter of that reset then
# reads the patch's own inverted copy, and the transmit output registers see
# the reset inverted. A wrong gate inside the patch is no use here, because the
# patch reaches the ports only through a register read over the ring, which the
# search for a trace does not reach, and the proof ends inconclusive after
# about 14 minutes.
eco-equiv-fault:
	rm -rf $(ECO_BUILD)/equiv_fault
	mkdir -p $(ECO_BUILD)/equiv_fault_netlist
	sed 's/^\( [A-Za-z0-9_]* _49314_ (\.A(\)_17635_)/\1eco_underflow_098_)/' $(ECO_EQUIV_NETLIST) \
	  > $(ECO_BUILD)/equiv_fault_netlist/$(TOP).v
	! cmp -s $(ECO_EQUIV_NETLIST) $(ECO_BUILD)/equiv_fault_netlist/$(TOP).v
	! $(MAKE) equiv NETLIST=$(ECO_BUILD)/equiv_fault_netlist/$(TOP).v SYNTH_DIR=$(ECO_BUILD)/equiv_fault \
	  HINTS=$(ECO_SYNTH)/hints RTL_FILES="$$(ls $(ECO_SOURCE)/rtl/*.sv | sort | tr '\n' ' ')" \
	  > $(ECO_BUILD)/equiv_fault.log 2>&1
	grep -h -e 'Found difference for PO' -e 'Verdict' $(ECO_BUILD)/equiv_fault/equiv/equiv.log
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(ECO_BUILD)/equiv_fault/equiv/equiv.log
	@echo "eco-equiv-fault: the proof was refuted on the wrong reset tap"
