# ==============================================================================
# synth.mk
# Synthesis and equivalence targets, included by the Makefile
# ==============================================================================

LANES     ?= 4
SYNTH_DIR ?= $(BUILD)/synth

# A speed grade's settings for tools/synth.tcl, as VARIABLE=value words; none
# for the 1.0 GHz part
SYNTH_SETTINGS ?=
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth equiv synth-inputs-changed

synth: $(SYNTH_DIR)/chem.v

# Synthesis is redone when its inputs' content changes, whatever the dates:
# the stamp lists the sha256 of the script, the RTL and the constraints, the
# LANES value and the tool's version, and is written anew only when that
# listing differs. It is compared when make reads this file, so that make -n
# shows whether synthesis would run.
SYNTH_STAMP   := $(SYNTH_DIR)/inputs.stamp
SYNTH_LISTING  = { sha256sum tools/synth.tcl $(RTL_FILES) $(SDC_FILES); echo 'LANES=$(LANES)' $(SYNTH_SETTINGS); \
                   gatesyn --version; }

ifneq ($(shell $(SYNTH_LISTING) 2>&1 | cmp -s - $(SYNTH_STAMP) || echo changed),)
$(SYNTH_STAMP): synth-inputs-changed
endif

$(SYNTH_STAMP):
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_LISTING) > $@ 2>&1

$(SYNTH_DIR)/chem.v: $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	env $(SYNTH_SETTINGS) gatesyn tools/synth.tcl chem $(LANES) $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-4]|PROOF-001" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cells.rpt $(SYNTH_DIR)/slack.rpt

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# NETLIST is proved equal to the RTL at the same LANES. eqcheck refuses paths
# through links and inputs in its working folder, so it runs in the real
# folder with its inputs one level below. scan_en is held at 0, and scan_out
# is taken off both designs, so that a netlist with scan compares as well.
# eqcheck has no setting that leaves an output out, so the port is cut from
# the netlist's header and declaration, in either layout of the header.
PYTHON    ?= python3
NETLIST   ?= $(SYNTH_DIR)/chem.v
HINTS     ?= $(SYNTH_DIR)/hints
EQUIV_DIR  = $(abspath $(shell mkdir -p $(SYNTH_DIR)/equiv && realpath $(SYNTH_DIR)/equiv))
LIB_DIR    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach family,SEQ INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*))) \
             $(foreach macro,fakeram_256x128 fakeregfile_32x46 fakeram7_128x64,$(LIB_DIR)/$(macro).lib)

equiv: $(NETLIST)
	rm -rf $(EQUIV_DIR)/in
	mkdir -p $(EQUIV_DIR)/in/libs
	for lib in $(EQUIV_LIBS); do \
	  case $$lib in *.gz) zcat $$lib > $(EQUIV_DIR)/in/libs/$$(basename $$lib .gz) ;; *) cp $$lib $(EQUIV_DIR)/in/libs/ ;; esac; \
	done
	cp -r $(realpath $(HINTS)) $(EQUIV_DIR)/in/hints
	gatesyn ref --top chem -G LANES=$(LANES) $$(for lib in $(EQUIV_DIR)/in/libs/*.lib; do echo --lib $$lib; done) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	$(PYTHON) tools/remove_output.py chem scan_out $(NETLIST) $(EQUIV_DIR)/in/netlist.v
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: chem"; \
	  echo "verilog_design2_top: chem"; \
	  echo "liberty_files: [$$(cd $(EQUIV_DIR) && ls in/libs/*.lib | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_cnv', 'clk_ring', 'clk_test']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml
