# ----------------------------------------------------------------------------
# eco3.mk
# Functional ECO 3 on ECO 2's database
# ----------------------------------------------------------------------------

# Included after flow/eco2.mk. ECO 3's copy holds the patches of ECO 1 and
# ECO 2 and its own, is synthesized with the frozen settings, and its
# changed register cones are copied into ECO 2's final database by the same
# scripts as the earlier ECOs.
ECO3_SRC            := build/eco3/src
ECO3_PATCHES        := $(ECO2_PATCHES) eco/eco3_rtl.patch eco/eco3_tb.patch
ECO3_CONFIG         := signoff/rfa_eco3.toml
ECO3_SYNTH_VARIANT  := eco3_synth
ECO3_VARIANT        ?= eco3
ECO3_START_VARIANT  ?= $(ECO2_VARIANT)
ECO3_START          := $(FLOW_WORK)/results/asap7/rfa/$(ECO3_START_VARIANT)/6_final.odb
ECO3_SYNTH_RESULTS  := $(FLOW_WORK)/results/asap7/rfa/$(ECO3_SYNTH_VARIANT)
ECO3_RESULTS        := $(FLOW_WORK)/results/asap7/rfa/$(ECO3_VARIANT)
ECO3_LOGS           := $(FLOW_WORK)/logs/asap7/rfa/$(ECO3_VARIANT)
ECO3_RTL_FILES       = $(addprefix $(CURDIR)/$(ECO3_SRC)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

.PHONY: eco3-src eco3-bench eco3-bench-release13 eco3-bench-mutants eco3-synth

# ============================================================================
# Patched copy
# ============================================================================

eco3-src:
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb $(ECO3_SRC)
	for patch in $(ECO3_PATCHES); do \
	  patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done

eco3-bench: eco3-src
	rm -rf $(SIGNOFF_OUT)/eco3_bench
	$(SIGNOFF) run $(ECO3_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco3_bench

# ECO 3's bench on release 1.3's RTL, that is without ECO 3's fix, must fail
# the port rules of a reset (the egress after the first clk_core edge of a
# core reset, cfg_rdata after the first clk_cfg edge of a cfg reset), the
# stream after a cfg reset under traffic with a frame map other than the
# defaults, and the gap row of the flush at each frame map change. Every
# other run must pass. The copy is left without the fix, so eco3-src must run
# again before the copy is used.
ECO3_RELEASE13_RUNS := core_reset quad100 cfg_reset scan workload backpressure offsets registers

eco3-bench-release13:
	$(MAKE) eco3-bench ECO3_PATCHES="$(ECO2_PATCHES) eco/eco3_tb.patch" > build/eco3_bench_release13.log 2>&1; \
	status=$$?; \
	logs=$(SIGNOFF_OUT)/eco3_bench/bench; \
	grep -H "BENCH FAIL" $$logs/run.test=*.log; \
	if [ $$status -eq 0 ]; then echo "FAIL: ECO 3's bench passed on release 1.3"; exit 1; fi; \
	expect() { \
	  if ! grep -q "BENCH FAIL $$2" "$$logs/run.test=$$1.log"; then \
	    echo "FAIL: the $$1 run did not fail on release 1.3 with '$$2'"; exit 1; fi; \
	}; \
	expect core_reset "egress not low 1 clk_core edges into a core reset"; \
	expect quad100 "egress not low 1 clk_core edges into a core reset"; \
	expect cfg_reset "register port not low 1 clk_cfg edges into a cfg reset"; \
	expect cfg_reset "client 0 word at .* does not continue its stream"; \
	expect scan "register port not low 1 clk_cfg edges into a cfg reset"; \
	for run in workload backpressure offsets registers; do expect $$run "GAP_ROWS"; done; \
	for log in $$logs/run.test=*.log; do \
	  run=$${log##*run.test=}; run=$${run%.log}; \
	  case " $(ECO3_RELEASE13_RUNS) " in \
	    *" $$run "*) ;; \
	    *) if grep -q "BENCH FAIL" $$log; then echo "FAIL: the $$run run failed on release 1.3"; exit 1; fi ;; \
	  esac; \
	  if grep "BENCH FAIL" $$log | grep -v -e "egress not low" -e "register port not low" \
	       -e "does not continue its stream" -e "GAP_ROWS" -e "errors in run" | grep -q .; then \
	    echo "FAIL: the $$run run failed on release 1.3 for another reason"; exit 1; fi; \
	done; \
	echo "PASS: ECO 3's bench fails on release 1.3 in the runs $(ECO3_RELEASE13_RUNS)"

# ECO 3's bench with each mutant below added to the patched copy, where it
# must fail the named run with the given text: the line controller's pulse
# start held at 1 (in both controllers, since they share the module) and
# the core map transfer gated by the inverted busy of the line's transfer.
# The copy is made again without a mutant at the end.
eco3-bench-mutants:
	@status=0; \
	logs=$(SIGNOFF_OUT)/eco3_bench/bench; \
	expect() { \
	  $(MAKE) --no-print-directory eco3-bench ECO3_PATCHES="$(ECO3_PATCHES) tests/cases/$$1.patch" \
	    > build/eco3_bench_$$1.log 2>&1; \
	  run_status=$$?; \
	  grep -H "BENCH FAIL" $$logs/run.test=*.log | grep -v "errors in run"; \
	  if [ $$run_status -eq 0 ]; then echo "FAIL: ECO 3's bench passed with $$1"; return 1; fi; \
	  if ! grep -q "BENCH FAIL $$3" "$$logs/run.test=$$2.log"; then \
	    echo "FAIL: the $$2 run did not fail with '$$3' under $$1"; return 1; fi; \
	  echo "PASS: ECO 3's bench fails with $$1 in the $$2 run"; \
	}; \
	expect mutant_pulse_start_stuck scan "CONFIG_STATUS line bit in test mode before a capture is 0" || status=1; \
	expect mutant_core_send_busy_inverted registers "map written in a core reset still pending after the reset" \
	  || status=1; \
	$(MAKE) --no-print-directory eco3-src > /dev/null || status=1; \
	exit $$status

# ============================================================================
# Synthesis of the patched copy
# ============================================================================

# Synthesis reads a copy of its own, with the RTL patches only, so that a
# bench run that rebuilds the bench copy cannot change its sources.
ECO3_SYNTH_SRC   := build/eco3/synth_src
ECO3_RTL_PATCHES := eco/rtl.patch eco/eco2_rtl.patch eco/eco3_rtl.patch
ECO3_SYNTH_FILES  = $(addprefix $(CURDIR)/$(ECO3_SYNTH_SRC)/,$(shell python3 -c "import json; print(' '.join(f.replace('build/eco3/src/', '') for f in json.load(open('eco/eco3_design.json'))['files']))"))

eco3-synth:
	rm -rf $(ECO3_SYNTH_SRC)
	mkdir -p $(ECO3_SYNTH_SRC)
	cp -r rtl $(ECO3_SYNTH_SRC)
	for patch in $(ECO3_RTL_PATCHES); do \
	  patch -d $(ECO3_SYNTH_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rm -rf $(ECO3_SYNTH_RESULTS) $(FLOW_WORK)/logs/asap7/rfa/$(ECO3_SYNTH_VARIANT) \
	  $(FLOW_WORK)/objects/asap7/rfa/$(ECO3_SYNTH_VARIANT) $(FLOW_WORK)/reports/asap7/rfa/$(ECO3_SYNTH_VARIANT)
	$(ORFS) FLOW_VARIANT=$(ECO3_SYNTH_VARIANT) VERILOG_FILES="$(ECO3_SYNTH_FILES)" synth

# ============================================================================
# Changed cones
# ============================================================================

# Registers whose next state the patch changes: the configuration links and
# their transfer order, the fast side of the status links, which loses its
# reset, and the core's flush handshake. The root gates and pulse gates get
# new enable logic, and the frame-map order adds two registers. equiv proves
# every other register unchanged against the patched netlist.
ECO3_REGISTERS := u_regs.u_line_config.config_out* u_regs.u_line_config.config_valid* \
                  u_regs.u_line_config.config_copy* u_regs.u_line_config.sending* \
                  u_regs.u_core_config.config_out* u_regs.u_core_config.config_copy* \
                  u_regs.u_core_config.sending* \
                  u_regs.line_pending* u_regs.core_pending* u_regs.core_map_changed* u_regs.cfg_rdata* \
                  u_regs.line_clear_pending* u_regs.line_clear_toggle* \
                  u_regs.core_clear_pending* u_regs.core_clear_toggle* \
                  u_regs.u_line_status.u_request_sync.* u_regs.u_line_status.taking* \
                  u_regs.u_line_status.ack* u_regs.u_line_status.index_fast* \
                  u_regs.u_core_status.u_request_sync.* u_regs.u_core_status.taking* \
                  u_regs.u_core_status.ack* u_regs.u_core_status.index_fast* \
                  u_lane_buffers.core_request* u_lane_buffers.core_pending* u_lane_buffers.core_ack* \
                  u_lane_buffers.core_gray_zero* u_lane_buffers.core_restart_age*
ECO3_PINS      := u_clocking.u_gate_line.u_icg:ENA u_clocking.u_gate_core_pipe.u_icg:ENA \
                  u_clocking.u_gate_core_egress.u_icg:ENA u_clocking.u_gate_cfg.u_icg:ENA \
                  u_clocking.u_controller_line.u_pulse_gate.u_icg:ENA \
                  u_clocking.u_controller_core.u_pulse_gate.u_icg:ENA
ECO3_NEW       := u_regs.core_map_in_flight* u_regs.u_line_config.config_copy[20]*
ECO3_CONES     := build/eco3/cones.tcl

.PHONY: eco3-cones

eco3-cones:
	rm -f $(ECO3_CONES)
	mkdir -p $(dir $(ECO3_CONES))
	$(ORFS) FLOW_VARIANT=$(ECO3_SYNTH_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco_cones.tcl RUN_LOG_NAME_STEM=eco3_cones \
	  ECO_REGISTERS='$(ECO3_REGISTERS)' ECO_PINS='$(ECO3_PINS)' ECO_NEW_REGISTERS='$(ECO3_NEW)' \
	  ECO_NETLIST=$(ECO3_SYNTH_RESULTS)/1_2_yosys.v ECO_CONES=$(CURDIR)/$(ECO3_CONES)
	test -s $(ECO3_CONES)

# ============================================================================
# ECO on ECO 2's database
# ============================================================================

ECO3_REPORT := $(ECO3_RESULTS)/eco3_changes.txt

.PHONY: eco3 eco3-start eco3-apply eco3-finish eco3-report

eco3: eco3-start eco3-apply eco3-finish

eco3-start:
	test -s $(ECO3_START)
	rm -rf $(ECO3_RESULTS) $(ECO3_LOGS) $(FLOW_WORK)/reports/asap7/rfa/$(ECO3_VARIANT) \
	  $(FLOW_WORK)/objects/asap7/rfa/$(ECO3_VARIANT)
	mkdir -p $(ECO3_RESULTS)
	cp $(addprefix $(dir $(ECO3_START)),$(ECO_CARRIED)) $(ECO3_RESULTS)
	cp $(ECO3_SYNTH_RESULTS)/1_2_yosys.v $(ECO3_SYNTH_RESULTS)/1_2_yosys.sdc $(ECO3_RESULTS)
	cp $(ECO3_START) $(ECO3_RESULTS)/eco3_start.odb
	cp $(dir $(ECO3_START))/6_final.spef $(ECO3_RESULTS)/eco3_start.spef
	cp $(dir $(ECO3_START))/6_final.sdc $(ECO3_RESULTS)/eco3_start.sdc
	cp $(dir $(ECO3_START))/6_final.sdc $(ECO3_RESULTS)/5_route.sdc

eco3-apply: eco3-cones
	$(ORFS) FLOW_VARIANT=$(ECO3_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco.tcl RUN_LOG_NAME_STEM=eco3 \
	  ECO_NAME=eco3 ECO_CONES=$(CURDIR)/$(ECO3_CONES) ECO_REROUTE=$(CURDIR)/flow/eco3_reroute.txt \
	  ECO_SPARES= ECO_REPORT=$(ECO3_REPORT) ECO_SDC=$(CURDIR)/flow/eco3_constraints.sdc ECO_HOLD_MARGIN=20
	test -s $(ECO3_RESULTS)/5_route.odb

eco3-finish:
	$(ORFS) FLOW_VARIANT=$(ECO3_VARIANT) do-finish
	$(ORFS) FLOW_VARIANT=$(ECO3_VARIANT) do-gds

# Timing of every mode on the ECO's final database, from flow/eco.tcl
eco3-report:
	for mode in $(ECO_MODES); do \
	  $(ORFS) FLOW_VARIANT=$(ECO3_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RFA_ROOT=$(CURDIR) \
	    ECO_MODE=$$mode ECO_INPUT=$(ECO3_RESULTS)/6_final.odb ECO_OUTPUT=$(ECO3_RESULTS)/eco_report_$$mode.odb \
	    ECO_REPORT_ONLY=1 RUN_LOG_NAME_STEM=eco_report_$$mode || exit 1; \
	done
	grep -h "^ECO " $(addprefix $(ECO3_LOGS)/eco_report_,$(addsuffix .log,$(ECO_MODES)))
