# ----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of the rfa block
# ----------------------------------------------------------------------------

SHELL := /bin/bash

include flow/flow.mk
include scripts/checks.mk
include scripts/figures.mk
include flow/handoff.mk
include flow/eco.mk
include flow/eco1.mk
include flow/eco2.mk
include flow/eco3.mk
include flow/metal_trial.mk
include scripts/latency.mk

SIGNOFF_CONFIG := signoff/rfa.toml
SIGNOFF_OUT    := build/signoff

# ============================================================================
# Function
# ============================================================================

.PHONY: bench mutants

# signoff builds its benches with make of its own, which must not inherit
# this make's flags.
SIGNOFF := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff

bench:
	rm -rf $(SIGNOFF_OUT)/bench
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	rm -rf $(SIGNOFF_OUT)/mutants
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/mutants

# ============================================================================
# Continuous integration
# ============================================================================

# ECO 3's checks that need no layout. Its controller case runs after the
# flow, with the chains of the placed base design, which ECO 3 keeps.
CI_ECO3_CHECKS := status-link-sim status-link-sim-release13 map-order-sim map-order-sim-release13 \
                  map-order-sim-toggle

# The flow stops after detailed placement, since keep-outs and pin sides
# hold only for a legal placement; the checks read that database.
CI_PLACED := $(FLOW_RESULTS)/3_place.odb

.PHONY: ci ci-flow ci-early ci-floorplan

# The testbench checks, ECO 3's bench and the flow share nothing, so they
# run side by side. ECO 3's copy holds the patches of ECO 1 and ECO 2, whose
# own benches run in make signoff. ECO 3's bench first runs on release
# 1.3's RTL, where it must fail, and then on ECO 3's. ECO 3's own checks run
# beside them, each also on the input it must fail, and its controller case
# after the flow, whose chains it reads.
ci:
	mkdir -p build
	$(MAKE) mutants > build/ci_mutants.log 2>&1 & function=$$!; \
	$(MAKE) eco3-bench-release13 eco3-bench eco3-bench-mutants frame-length-proof > build/ci_eco3_bench.log 2>&1 & eco=$$!; \
	$(MAKE) $(CI_ECO3_CHECKS) > build/ci_eco3_checks.log 2>&1 & checks=$$!; \
	$(MAKE) ci-flow; flow_status=$$?; \
	wait $$function; function_status=$$?; \
	wait $$eco; eco_status=$$?; \
	wait $$checks; checks_status=$$?; \
	cat build/ci_mutants.log build/ci_eco3_bench.log build/ci_eco3_checks.log; \
	test $$flow_status -eq 0 && test $$function_status -eq 0 && test $$eco_status -eq 0 && test $$checks_status -eq 0
	$(MAKE) ci-early ci-floorplan latency-bound-check controller-sim-resets-low \
	  ECO3_SIM_CHAINS=$(FLOW_RESULTS)/scan_chains.txt

# CI pins its own thread counts, so that its runs repeat.
ci-flow: FLOW_THREADS := 8
ci-flow:
	$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) synth
	$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) floorplan
	$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) place

ci-early:
	rm -rf $(SIGNOFF_OUT)/early
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(CI_PLACED) --out $(SIGNOFF_OUT)/early

ci-floorplan:
	CHECK_ODB=$(CI_PLACED) openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# ============================================================================
# Sign-off
# ============================================================================

# From a clean checkout to GDS through the ECO rounds, which is release
# 1.1, then ECO 1 on its final database (release 1.2), then ECO 2 with the
# spare cells on ECO 1's (release 1.3), then ECO 3 on ECO 2's (release
# 1.4). The patched copies are synthesized beside the flow. Each sign-off
# run and timing report goes beside the next build step, the last beside
# the project's scripts on ECO 3's final database, and then come the
# metal-only trial on ECO 2's database and the hand-off SDC check, which
# reads ECO 3's sign-off run. ECO 3's bench on its mutants and the
# frame-length proof make ECO 3's copy again, so they wait for its sign-off
# run. Every step runs even when an earlier one fails, and the target fails
# if any did. It takes hours and is not part of CI.
SIGNED_VARIANT := $(ECO_VARIANT)
SIGNED_RESULTS := $(FLOW_WORK)/results/asap7/rfa/$(SIGNED_VARIANT)
FINAL_ODB      := $(SIGNED_RESULTS)/6_final.odb
FINAL_NETLIST  := $(SIGNED_RESULTS)/6_final.v
SIGNED_SCRIPTS := check-floorplan clock-report scan-sim controller-sim reset-sim reset-sim-netlist \
                  idle-power slvt-share utilization handoff layout-units
ECO1_SIGNED    := SIGNED_VARIANT=$(ECO1_VARIANT) HANDOFF_DIR=$(CURDIR)/build/handoff_eco1 \
                  HANDOFF_SIGNOFF=$(CURDIR)/$(SIGNOFF_OUT)/eco1_full
ECO2_SIGNED    := SIGNED_VARIANT=$(ECO2_VARIANT) HANDOFF_DIR=$(CURDIR)/build/handoff_eco2 \
                  HANDOFF_SIGNOFF=$(CURDIR)/$(SIGNOFF_OUT)/eco2_full
ECO3_SIGNED    := SIGNED_VARIANT=$(ECO3_VARIANT) HANDOFF_DIR=$(CURDIR)/build/handoff_eco3 \
                  HANDOFF_SIGNOFF=$(CURDIR)/$(SIGNOFF_OUT)/eco3_full \
                  HANDOFF_SDC_FILES="$(HANDOFF_SDC_FILES_ECO3)" ECO3_SIM_NETLIST=$(ECO3_RESULTS)/6_final.v \
                  ECO3_SIM_CHAINS=$(ECO3_RESULTS)/scan_chains.txt SPARE_ODB=$(ECO3_RESULTS)/6_final.odb \
                  SPARE_MAP=$(CURDIR)/build/eco3/spare_map.csv SPARE_DOC=$(CURDIR)/build/eco3/spare_map.rst
ECO3_SCRIPTS   := $(subst idle-power,idle-power-eco3,$(subst controller-sim,controller-sim-eco3,$(SIGNED_SCRIPTS))) \
                  spare-map spare-map-case \
                  status-link-sim status-link-sim-release13 controller-sim-resets-low \
                  map-order-sim map-order-sim-release13 map-order-sim-toggle \
                  controller-sim-mutant map-order-sim-mutant

.PHONY: signoff signoff-ecos signoff-flow signoff-run signoff-scripts signoff-handoff-check signoff-digests \
        eco1-flow eco1-signoff-run eco2-flow eco2-signoff-run eco3-flow eco3-signoff-run \
        eco3-signoff-scripts eco3-handoff-check

signoff:
	mkdir -p build
	status=0; \
	$(MAKE) eco1-synth eco1-cones eco2-synth eco2-cones eco3-synth eco3-cones > build/eco_synth.log 2>&1 & synth=$$!; \
	$(MAKE) signoff-flow || status=1; \
	wait $$synth || status=1; \
	cat build/eco_synth.log; \
	$(MAKE) signoff-ecos || status=1; \
	exit $$status

# Everything after the release's build: its sign-off run, ECO 1, ECO 2,
# ECO 3, the scripts and the checks. The metal-only trial's route waits for
# ECO 3's sign-off run, since a route beside two sign-off runs overran the
# machine's 47 GB once. ECO 2's benches follow its sign-off run, whose
# bench reads the copy that they rebuild.
signoff-ecos:
	status=0; \
	$(MAKE) signoff-run > build/signoff_run.log 2>&1 & run=$$!; \
	$(MAKE) eco-report FLOW_VARIANT=$(FLOW_VARIANT) > build/eco_report.log 2>&1 & report=$$!; \
	$(MAKE) eco1-flow || status=1; \
	wait $$run || status=1; \
	wait $$report || status=1; \
	cat build/eco_report.log build/signoff_run.log; \
	$(MAKE) eco1-signoff-run > build/eco1_signoff_run.log 2>&1 & run=$$!; \
	$(MAKE) eco1-report > build/eco1_report.log 2>&1 & report=$$!; \
	$(MAKE) eco2-flow || status=1; \
	wait $$run || status=1; \
	wait $$report || status=1; \
	cat build/eco1_report.log build/eco1_signoff_run.log; \
	$(MAKE) eco2-signoff-run > build/eco2_signoff_run.log 2>&1 & run=$$!; \
	$(MAKE) eco2-report > build/eco2_report.log 2>&1 & report=$$!; \
	$(MAKE) eco3-flow || status=1; \
	wait $$run || status=1; \
	wait $$report || status=1; \
	$(MAKE) eco2-bench-release12 eco2-bench > build/eco2_bench.log 2>&1 || status=1; \
	cat build/eco2_report.log build/eco2_bench.log build/eco2_signoff_run.log; \
	$(MAKE) eco3-report > build/eco3_report.log 2>&1 & report=$$!; \
	$(MAKE) eco3-signoff-scripts > build/eco3_scripts.log 2>&1 & scripts=$$!; \
	$(MAKE) eco3-signoff-run > build/eco3_signoff_run.log 2>&1 || status=1; \
	$(MAKE) metal-trial metal-trial-signoff > build/metal_trial.log 2>&1 & trial=$$!; \
	wait $$report || status=1; \
	wait $$scripts || status=1; \
	$(MAKE) eco3-handoff-check || status=1; \
	$(MAKE) eco3-bench-mutants frame-length-proof > build/eco3_bench_checks.log 2>&1 || status=1; \
	wait $$trial || status=1; \
	cat build/eco3_report.log build/eco3_scripts.log build/eco3_signoff_run.log build/eco3_bench_checks.log \
	  build/metal_trial.log; \
	$(MAKE) signoff-digests || status=1; \
	exit $$status

signoff-flow: FLOW_THREADS := 8
signoff-flow:
	$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) finish
	$(MAKE) eco-rounds eco-route eco-finish FLOW_VARIANT=$(FLOW_VARIANT) FLOW_THREADS=$(FLOW_THREADS)

signoff-run:
	rm -rf $(SIGNOFF_OUT)/full
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=$(SIGNED_VARIANT) -j 8 --record --out $(SIGNOFF_OUT)/full

eco1-flow: FLOW_THREADS := 8
eco1-flow:
	$(MAKE) eco1 FLOW_THREADS=$(FLOW_THREADS)

eco1-signoff-run:
	rm -rf $(SIGNOFF_OUT)/eco1_full
	$(SIGNOFF) run $(ECO1_CONFIG) -j 8 --record --out $(SIGNOFF_OUT)/eco1_full

eco2-flow: FLOW_THREADS := 8
eco2-flow:
	$(MAKE) eco2 FLOW_THREADS=$(FLOW_THREADS)

eco2-signoff-run:
	rm -rf $(SIGNOFF_OUT)/eco2_full
	$(SIGNOFF) run $(ECO2_CONFIG) -j 8 --record --out $(SIGNOFF_OUT)/eco2_full

eco3-flow: FLOW_THREADS := 8
eco3-flow:
	$(MAKE) eco3 FLOW_THREADS=$(FLOW_THREADS)

# The sign-off bench reads the patched copy of rtl/ and tb/.
eco3-signoff-run: eco3-src
	rm -rf $(SIGNOFF_OUT)/eco3_full
	$(SIGNOFF) run $(ECO3_CONFIG) -j 8 --record --out $(SIGNOFF_OUT)/eco3_full

# The project's scripts and the hand-off views of the current release
eco3-signoff-scripts:
	$(MAKE) signoff-scripts $(ECO3_SIGNED) SIGNED_SCRIPTS="$(ECO3_SCRIPTS)"

eco3-handoff-check:
	$(MAKE) signoff-handoff-check $(ECO3_SIGNED)
	$(MAKE) scan-en-slack HANDOFF_DIR=$(CURDIR)/build/handoff_eco3

signoff-scripts:
	status=0; \
	for target in $(SIGNED_SCRIPTS); do \
	  echo "==== $$target"; \
	  $(MAKE) $$target FLOW_VARIANT=$(SIGNED_VARIANT) CHECK_ODB=$(FINAL_ODB) CLOCK_ODB=$(FINAL_ODB) \
	    SCAN_NETLIST=$(FINAL_ODB) SIM_NETLIST=$(FINAL_NETLIST) FIGURES_ODB=$(FINAL_ODB) \
	    || { echo "FAIL: $$target"; status=1; }; \
	done; \
	exit $$status

signoff-handoff-check:
	$(MAKE) handoff-sdc-check FLOW_VARIANT=$(SIGNED_VARIANT) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF)

# SHA-1 of the routed and final databases of each release
DIGEST_FILES := $(FLOW_WORK)/results/asap7/rfa/$(FLOW_VARIANT)/5_2_route.odb \
                $(FLOW_WORK)/results/asap7/rfa/$(ECO_VARIANT)/6_final.odb \
                $(ECO1_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.odb $(ECO3_RESULTS)/6_final.odb

signoff-digests:
	sha1sum $(DIGEST_FILES) | tee build/digests.txt
