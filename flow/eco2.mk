# ----------------------------------------------------------------------------
# eco2.mk
# Functional ECO 2 and spare cells on ECO 1's database
# ----------------------------------------------------------------------------

# Included after flow/eco1.mk. ECO 2's copy holds ECO 1's patches and its
# own, is synthesized with the frozen settings, and its changed register
# cones are copied into ECO 1's final database by the same scripts as ECO 1.
# Spare cells go into the free sites left after the new cells are placed.
ECO2_SRC            := build/eco2/src
ECO2_PATCHES        := $(ECO1_PATCHES) eco/eco2_rtl.patch eco/eco2_tb.patch
ECO2_CONFIG         := signoff/rfa_eco2.toml
ECO2_SYNTH_VARIANT  := eco2_synth
ECO2_VARIANT        ?= eco2
ECO2_START_VARIANT  ?= $(ECO1_VARIANT)
ECO2_START          := $(FLOW_WORK)/results/asap7/rfa/$(ECO2_START_VARIANT)/6_final.odb
ECO2_SYNTH_RESULTS  := $(FLOW_WORK)/results/asap7/rfa/$(ECO2_SYNTH_VARIANT)
ECO2_RESULTS        := $(FLOW_WORK)/results/asap7/rfa/$(ECO2_VARIANT)
ECO2_LOGS           := $(FLOW_WORK)/logs/asap7/rfa/$(ECO2_VARIANT)
ECO2_RTL_FILES       = $(addprefix $(CURDIR)/$(ECO2_SRC)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

.PHONY: eco2-src eco2-bench eco2-bench-release12 eco2-synth

# ============================================================================
# Patched copy
# ============================================================================

eco2-src:
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)
	for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done

eco2-bench: eco2-src
	rm -rf $(SIGNOFF_OUT)/eco2_bench
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco2_bench

# ECO 2's bench on release 1.2's RTL, that is without ECO 2's fix, must
# fail the offsets run's status reads after the FRAME_ROWS changes, which
# is the reason for the change. The copy is left without the fix, so
# eco2-src must run again before the copy is used.
eco2-bench-release12:
	$(MAKE) eco2-bench ECO2_PATCHES="$(ECO1_PATCHES) eco/eco2_tb.patch" > build/eco2_bench_release12.log 2>&1; \
	status=$$?; \
	grep -h "BENCH FAIL" "$(SIGNOFF_OUT)/eco2_bench/bench/run.test=offsets.log"; \
	if [ $$status -eq 0 ]; then echo "FAIL: ECO 2's bench passed on release 1.2"; exit 1; fi; \
	if grep -l "BENCH FAIL" $(SIGNOFF_OUT)/eco2_bench/bench/run.test=*.log | grep -v "=offsets.log" | grep -q .; then \
	  echo "FAIL: a run other than offsets failed on release 1.2"; exit 1; fi; \
	if ! grep -q "BENCH FAIL SOF_ERRORS" "$(SIGNOFF_OUT)/eco2_bench/bench/run.test=offsets.log"; then \
	  echo "FAIL: the offsets run failed on release 1.2 for another reason"; exit 1; fi; \
	echo "PASS: ECO 2's bench fails on release 1.2 in the offsets run"

# ============================================================================
# Synthesis of the patched copy
# ============================================================================

eco2-synth: eco2-src
	rm -rf $(ECO2_SYNTH_RESULTS) $(FLOW_WORK)/logs/asap7/rfa/$(ECO2_SYNTH_VARIANT) \
	  $(FLOW_WORK)/objects/asap7/rfa/$(ECO2_SYNTH_VARIANT) $(FLOW_WORK)/reports/asap7/rfa/$(ECO2_SYNTH_VARIANT)
	$(ORFS) FLOW_VARIANT=$(ECO2_SYNTH_VARIANT) VERILOG_FILES="$(ECO2_RTL_FILES)" synth

# ============================================================================
# Changed cones
# ============================================================================

# The patch changes the load enable of the frame-length register alone;
# equiv proves every other register unchanged against the patched netlist.
ECO2_REGISTERS := u_ingress.penultimate_row*
ECO2_CONES     := build/eco2/cones.tcl

.PHONY: eco2-cones

eco2-cones:
	rm -f $(ECO2_CONES)
	mkdir -p $(dir $(ECO2_CONES))
	$(ORFS) FLOW_VARIANT=$(ECO2_SYNTH_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco_cones.tcl RUN_LOG_NAME_STEM=eco2_cones \
	  ECO_REGISTERS='$(ECO2_REGISTERS)' ECO_NETLIST=$(ECO2_SYNTH_RESULTS)/1_2_yosys.v ECO_CONES=$(CURDIR)/$(ECO2_CONES)
	test -s $(ECO2_CONES)

# ============================================================================
# ECO on ECO 1's database
# ============================================================================

ECO2_REPORT := $(ECO2_RESULTS)/eco2_changes.txt

.PHONY: eco2 eco2-start eco2-apply eco2-finish

eco2: eco2-start eco2-apply eco2-finish

eco2-start:
	test -s $(ECO2_START)
	rm -rf $(ECO2_RESULTS) $(ECO2_LOGS) $(FLOW_WORK)/reports/asap7/rfa/$(ECO2_VARIANT) \
	  $(FLOW_WORK)/objects/asap7/rfa/$(ECO2_VARIANT)
	mkdir -p $(ECO2_RESULTS)
	cp $(addprefix $(dir $(ECO2_START)),$(ECO_CARRIED)) $(ECO2_RESULTS)
	cp $(ECO2_SYNTH_RESULTS)/1_2_yosys.v $(ECO2_SYNTH_RESULTS)/1_2_yosys.sdc $(ECO2_RESULTS)
	cp $(ECO2_START) $(ECO2_RESULTS)/eco2_start.odb
	cp $(dir $(ECO2_START))/6_final.sdc $(ECO2_RESULTS)/eco2_start.sdc
	cp $(dir $(ECO2_START))/6_final.sdc $(ECO2_RESULTS)/5_route.sdc

eco2-apply: eco2-cones
	$(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco.tcl RUN_LOG_NAME_STEM=eco2 \
	  ECO_NAME=eco2 ECO_CONES=$(CURDIR)/$(ECO2_CONES) ECO_REROUTE=$(CURDIR)/flow/eco2_reroute.txt \
	  ECO_SPARES=$(CURDIR)/flow/spares.tcl ECO_REPORT=$(ECO2_REPORT)
	test -s $(ECO2_RESULTS)/5_route.odb

eco2-finish:
	$(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) do-finish
	$(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) do-gds

# Timing of every mode on the ECO's final database, from flow/eco.tcl
.PHONY: eco2-report

eco2-report:
	for mode in $(ECO_MODES); do \
	  $(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RFA_ROOT=$(CURDIR) \
	    ECO_MODE=$$mode ECO_INPUT=$(ECO2_RESULTS)/6_final.odb ECO_OUTPUT=$(ECO2_RESULTS)/eco_report_$$mode.odb \
	    ECO_REPORT_ONLY=1 RUN_LOG_NAME_STEM=eco_report_$$mode || exit 1; \
	done
	grep -h "^ECO " $(addprefix $(ECO2_LOGS)/eco_report_,$(addsuffix .log,$(ECO_MODES)))
