# ----------------------------------------------------------------------------
# eco1.mk
# Functional ECO 1 on the released database
# ----------------------------------------------------------------------------

# Included after flow/eco.mk. The released RTL and testbench stay as they
# are; the ECO's patches are applied to a copy, which is synthesized with
# the frozen settings and whose changed register cones are copied into the
# released final database.
ECO1_SRC            := build/eco1/src
ECO1_PATCHES        := eco/rtl.patch eco/tb.patch
ECO1_CONFIG         := signoff/rfa_eco1.toml
ECO1_SYNTH_VARIANT  := eco1_synth
ECO1_VARIANT        ?= eco1
ECO1_START_VARIANT  ?= base_eco
ECO1_START          := $(FLOW_WORK)/results/asap7/rfa/$(ECO1_START_VARIANT)/6_final.odb
ECO1_SYNTH_RESULTS  := $(FLOW_WORK)/results/asap7/rfa/$(ECO1_SYNTH_VARIANT)
ECO1_RESULTS        := $(FLOW_WORK)/results/asap7/rfa/$(ECO1_VARIANT)
ECO1_LOGS           := $(FLOW_WORK)/logs/asap7/rfa/$(ECO1_VARIANT)
ECO1_RTL_FILES       = $(addprefix $(CURDIR)/$(ECO1_SRC)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

.PHONY: eco1-src eco1-bench eco1-synth

# ============================================================================
# Patched copy
# ============================================================================

eco1-src:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done

eco1-bench: eco1-src
	rm -rf $(SIGNOFF_OUT)/eco1_bench
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco1_bench

# ============================================================================
# Synthesis of the patched copy
# ============================================================================

# The flow's own settings, with only the Verilog taken from the copy
eco1-synth: eco1-src
	rm -rf $(ECO1_SYNTH_RESULTS) $(FLOW_WORK)/logs/asap7/rfa/$(ECO1_SYNTH_VARIANT) \
	  $(FLOW_WORK)/objects/asap7/rfa/$(ECO1_SYNTH_VARIANT) $(FLOW_WORK)/reports/asap7/rfa/$(ECO1_SYNTH_VARIANT)
	$(ORFS) FLOW_VARIANT=$(ECO1_SYNTH_VARIANT) VERILOG_FILES="$(ECO1_RTL_FILES)" synth

# ============================================================================
# Changed cones
# ============================================================================

# The patch changes the next state of the Gray write pointer alone; equiv
# proves every other register unchanged against the patched netlist.
ECO1_REGISTERS := u_lane_buffers.wr_gray*
ECO1_CONES     := build/eco1/cones.tcl

.PHONY: eco1-cones

eco1-cones:
	rm -f $(ECO1_CONES)
	$(ORFS) FLOW_VARIANT=$(ECO1_SYNTH_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco_cones.tcl RUN_LOG_NAME_STEM=eco1_cones \
	  ECO_REGISTERS='$(ECO1_REGISTERS)' ECO_NETLIST=$(ECO1_SYNTH_RESULTS)/1_2_yosys.v ECO_CONES=$(CURDIR)/$(ECO1_CONES)
	test -s $(ECO1_CONES)

# ============================================================================
# ECO on the released database
# ============================================================================

# The variant starts from the released final database and the files that
# later steps read; its synthesized netlist is the patched one.
ECO1_REPORT := $(ECO1_RESULTS)/eco1_changes.txt

.PHONY: eco1 eco1-start eco1-apply eco1-finish

eco1: eco1-start eco1-apply eco1-finish

eco1-start:
	test -s $(ECO1_START)
	rm -rf $(ECO1_RESULTS) $(ECO1_LOGS) $(FLOW_WORK)/reports/asap7/rfa/$(ECO1_VARIANT) \
	  $(FLOW_WORK)/objects/asap7/rfa/$(ECO1_VARIANT)
	mkdir -p $(ECO1_RESULTS)
	cp $(addprefix $(dir $(ECO1_START)),$(ECO_CARRIED)) $(ECO1_RESULTS)
	cp $(ECO1_SYNTH_RESULTS)/1_2_yosys.v $(ECO1_SYNTH_RESULTS)/1_2_yosys.sdc $(ECO1_RESULTS)
	cp $(ECO1_START) $(ECO1_RESULTS)/eco1_start.odb
	cp $(dir $(ECO1_START))/6_final.sdc $(ECO1_RESULTS)/eco1_start.sdc
	cp $(dir $(ECO1_START))/6_final.sdc $(ECO1_RESULTS)/5_route.sdc

eco1-apply: eco1-cones
	$(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco.tcl RUN_LOG_NAME_STEM=eco1 \
	  ECO_NAME=eco1 ECO_CONES=$(CURDIR)/$(ECO1_CONES) ECO_REROUTE=$(CURDIR)/flow/eco1_reroute.txt \
	  ECO_SPARES= ECO_REPORT=$(ECO1_REPORT)
	test -s $(ECO1_RESULTS)/5_route.odb

eco1-finish:
	$(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) do-finish
	$(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) do-gds

# Timing of every mode on the ECO's final database, from flow/eco.tcl
.PHONY: eco1-report

eco1-report:
	for mode in $(ECO_MODES); do \
	  $(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RFA_ROOT=$(CURDIR) \
	    ECO_MODE=$$mode ECO_INPUT=$(ECO1_RESULTS)/6_final.odb ECO_OUTPUT=$(ECO1_RESULTS)/eco_report_$$mode.odb \
	    ECO_REPORT_ONLY=1 RUN_LOG_NAME_STEM=eco_report_$$mode || exit 1; \
	done
	grep -h "^ECO " $(addprefix $(ECO1_LOGS)/eco_report_,$(addsuffix .log,$(ECO_MODES)))
