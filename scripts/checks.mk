# ----------------------------------------------------------------------------
# checks.mk
# Controller and four-state reset simulations
# ----------------------------------------------------------------------------

# The synthesized netlist stands in until the flow writes the final one.
SIM_NETLIST ?= build/flow/results/asap7/rfa/base/1_2_yosys.v

# ============================================================================
# Simulations
# ============================================================================

.PHONY: controller-sim controller-sim-eco3 controller-sim-resets-low reset-sim reset-sim-netlist

controller-sim:
	FLOW_HOME=$(FLOW_HOME) scripts/controller_sim.sh $(SIM_NETLIST)

# ECO 3's RTL, on a copy of its own with the RTL patches, so that a rebuild
# of the bench copy cannot change it under a run. The design list is ECO 3's
# with the folder replaced.
ECO3_SIM_SRC     ?= build/controllersim/eco3_src
ECO3_SIM_NETLIST ?= $(ECO3_SYNTH_RESULTS)/1_2_yosys.v
ECO3_SIM_CHAINS  ?= $(dir $(ECO3_START))scan_chains.txt
ECO3_SIM_WORK    ?= build/controllersim/eco3
ECO3_SIM         := FLOW_HOME=$(FLOW_HOME) CONTROLLER_SIM_DESIGN=$(ECO3_SIM_SRC)/design.json \
                    CONTROLLER_SIM_CHAINS=$(ECO3_SIM_CHAINS)

.PHONY: controller-sim-eco3-src

controller-sim-eco3-src:
	rm -rf $(ECO3_SIM_SRC)
	mkdir -p $(ECO3_SIM_SRC)
	cp -r rtl $(ECO3_SIM_SRC)
	for patch in $(ECO3_RTL_PATCHES); do \
	  patch -d $(ECO3_SIM_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 -c "import json, sys; design = json.load(open('eco/eco3_design.json')); \
	  design['files'] = [name.replace('build/eco3/src/', '$(ECO3_SIM_SRC)/') for name in design['files']]; \
	  json.dump(design, open('$(ECO3_SIM_SRC)/design.json', 'w'), indent=2)"

# On ECO 3's RTL and on its synthesized netlist until the ECO's final
# netlist exists, with the chains of the database that the ECO starts from.
# CONTROLLER_SIM_TARGETS=rtl leaves the netlist out and says so.
controller-sim-eco3: controller-sim-eco3-src
	$(ECO3_SIM) CONTROLLER_SIM_WORK=$(ECO3_SIM_WORK) scripts/controller_sim.sh $(ECO3_SIM_NETLIST)

# The sequence of releases 1.1 to 1.3, with the reset ports held low through
# test mode, on ECO 3's RTL. Every capture pulse then loads the reset values,
# so the check of the reset hold counters and gate enables must fail, and
# nothing else may.
CONTROLLER_CASE_WORK ?= build/controllersim/resets_low

controller-sim-resets-low: controller-sim-eco3-src
	mkdir -p $(CONTROLLER_CASE_WORK)
	sed -f tests/cases/controller_resets_held_low.sed tests/controller_tb.sv > $(CONTROLLER_CASE_WORK)/controller_tb.sv
	@output=$$($(ECO3_SIM) CONTROLLER_SIM_BENCH=$(CONTROLLER_CASE_WORK)/controller_tb.sv CONTROLLER_SIM_TARGETS=rtl \
	  CONTROLLER_SIM_WORK=$(CONTROLLER_CASE_WORK) scripts/controller_sim.sh 2>&1); status=$$?; \
	echo "$$output" | grep -E "^CONTROLLER (FAIL|SIM)" | head -8; \
	if [ $$status -eq 0 ]; then echo "FAIL: the controller simulation passed with the resets held low"; exit 1; fi; \
	if ! echo "$$output" | grep -q "_reset_count is 4 after capture"; then \
	  echo "FAIL: the controller simulation failed for another reason with the resets held low"; exit 1; fi; \
	if echo "$$output" | grep "^CONTROLLER FAIL at" | grep -v -e "_reset_count is 4 after capture" \
	     -e "rising edges in capture .* with u_clocking\.[a-z_]*_enable loaded 0$$" | grep -q .; then \
	  echo "FAIL: the controller simulation failed other checks too with the resets held low"; exit 1; fi; \
	echo "PASS: the controller simulation fails with the resets held low"

# Two mutants that ECO 3's bench lets through, each on ECO 3's RTL in a copy
# of its own, where the controller or frame-map order simulation must fail:
# the pulse start of both controllers held high, and the core transfer of a
# frame map gated by the inverted busy of the line's transfer.
MUTANT_CONTROLLER_SRC := build/controllersim/mutant_src
MUTANT_MAP_ORDER_SRC  := build/map_order/mutant

.PHONY: controller-sim-mutant map-order-sim-mutant

controller-sim-mutant:
	$(MAKE) --no-print-directory controller-sim-eco3-src ECO3_SIM_SRC=$(MUTANT_CONTROLLER_SRC)
	patch -d $(MUTANT_CONTROLLER_SRC) -p1 --no-backup-if-mismatch < tests/cases/mutant_pulse_start_stuck.patch
	@output=$$(FLOW_HOME=$(FLOW_HOME) CONTROLLER_SIM_DESIGN=$(MUTANT_CONTROLLER_SRC)/design.json \
	  CONTROLLER_SIM_CHAINS=$(ECO3_SIM_CHAINS) CONTROLLER_SIM_TARGETS=rtl \
	  CONTROLLER_SIM_WORK=build/controllersim/mutant scripts/controller_sim.sh 2>&1); status=$$?; \
	echo "$$output" | grep -E "^CONTROLLER (FAIL|SIM)" | head -4; \
	if [ $$status -eq 0 ]; then echo "FAIL: the controller simulation passed with the pulse start held high"; exit 1; fi; \
	if ! echo "$$output" | grep -q "^CONTROLLER FAIL at"; then \
	  echo "FAIL: the controller simulation stopped without a check failing"; exit 1; fi; \
	echo "PASS: the controller simulation fails with the pulse start held high"

map-order-sim-mutant:
	@$(MAKE) --no-print-directory map-order-sim MAP_ORDER_SRC=$(MUTANT_MAP_ORDER_SRC) MAP_ORDER_TOOLS=verilator \
	  MAP_ORDER_PATCHES="$(ECO3_RTL_PATCHES) tests/cases/mutant_core_send_busy_inverted.patch" \
	  > $(MUTANT_MAP_ORDER_SRC).log 2>&1; \
	status=$$?; \
	results=$(MUTANT_MAP_ORDER_SRC)/verilator/results.txt; \
	grep -E "$(MAP_ORDER_SUMMARY)" $(MUTANT_MAP_ORDER_SRC).log; \
	if [ $$status -eq 0 ]; then echo "FAIL: the map order simulation passed with the busy term inverted"; exit 1; fi; \
	if ! grep -qE "^RUN [0-9]+ FAIL " $$results; then \
	  echo "FAIL: the map order simulation failed no run with the busy term inverted"; exit 1; fi; \
	echo "PASS: the map order simulation fails with the busy term inverted"

# The third mutant of that run, the tracker's frame-start length load held
# off, proved to change no output of ECO 3's RTL in functional mode at the
# specified clock rates (tests/frame_length.sby). The mutated ingress is the
# patched copy's with the mutant applied and the module renamed. Each proof
# must pass, and an undecided one fails.
FRAME_LENGTH_WORK := build/frame_length

.PHONY: frame-length-proof

frame-length-proof: eco3-src
	rm -rf $(FRAME_LENGTH_WORK)
	mkdir -p $(FRAME_LENGTH_WORK)
	sed 's/^module rfa_ingress (/module rfa_ingress_mutant (/' $(ECO3_SRC)/rtl/rfa_ingress.sv \
	  > $(FRAME_LENGTH_WORK)/rfa_ingress_mutant.sv
	patch --no-backup-if-mismatch $(FRAME_LENGTH_WORK)/rfa_ingress_mutant.sv \
	  < tests/cases/mutant_frame_length_load_stuck.patch
	grep -q "^module rfa_ingress_mutant (" $(FRAME_LENGTH_WORK)/rfa_ingress_mutant.sv
	sby -f -d $(FRAME_LENGTH_WORK)/registers tests/frame_length.sby registers > $(FRAME_LENGTH_WORK)/registers.log 2>&1 \
	  || { tail -20 $(FRAME_LENGTH_WORK)/registers.log; exit 1; }
	grep "DONE" $(FRAME_LENGTH_WORK)/registers.log
	sby -f -d $(FRAME_LENGTH_WORK)/tracker tests/frame_length.sby tracker > $(FRAME_LENGTH_WORK)/tracker.log 2>&1 \
	  || { tail -20 $(FRAME_LENGTH_WORK)/tracker.log; exit 1; }
	grep "DONE" $(FRAME_LENGTH_WORK)/tracker.log
	@echo "PASS: the frame-start length load changes no state of the tracker in functional mode"

reset-sim:
	FLOW_HOME=$(FLOW_HOME) scripts/reset_sim.sh

reset-sim-netlist:
	FLOW_HOME=$(FLOW_HOME) RESET_SIM_WORK=build/resetsim/netlist scripts/reset_sim.sh --netlist $(SIM_NETLIST)

# ============================================================================
# Status snapshot crossing
# ============================================================================

# The status link and its synchronizers alone, on a copy of rtl/ with the
# RTL patches up to ECO 3. Release 1.3's link must fail the capture window
# at the case that ECO 3 mends: a core reset from 139.5 to 149.5 ns takes
# the word again at 155.5 ns, 0.5 ns before cfg captures it.
STATUS_LINK_SRC     ?= build/status_link_check/eco3
STATUS_LINK_PATCHES ?= $(ECO3_RTL_PATCHES)
STATUS_LINK_RELEASE := build/status_link_check/release13
STATUS_LINK_CASE    := FAIL capture window: phase 0.500 ns, reset at 139.50 ns for 10.00 ns, flag clear after 3 edges: word changed at 155.500 ns, captured at 156.000 ns

.PHONY: status-link-sim status-link-sim-release13

status-link-sim:
	test -n "$(STATUS_LINK_PATCHES)"
	rm -rf $(STATUS_LINK_SRC)
	mkdir -p $(STATUS_LINK_SRC)
	cp -r rtl $(STATUS_LINK_SRC)
	for patch in $(STATUS_LINK_PATCHES); do \
	  patch -d $(STATUS_LINK_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	STATUS_LINK_SIM_WORK=$(STATUS_LINK_SRC)/sim scripts/status_link_sim.sh $(STATUS_LINK_SRC)

status-link-sim-release13:
	@mkdir -p $(dir $(STATUS_LINK_RELEASE))
	@$(MAKE) --no-print-directory status-link-sim STATUS_LINK_SRC=$(STATUS_LINK_RELEASE) \
	  STATUS_LINK_PATCHES="$(filter-out eco/eco3_rtl.patch,$(ECO3_RTL_PATCHES))" > $(STATUS_LINK_RELEASE).log 2>&1; \
	status=$$?; \
	grep -E "^(phase|STATUS LINK SIM)" $(STATUS_LINK_RELEASE).log; \
	if [ $$status -eq 0 ]; then echo "FAIL: the status link check passed on release 1.3"; exit 1; fi; \
	if ! grep -qsF "$(STATUS_LINK_CASE)" $(STATUS_LINK_RELEASE)/sim/failures.txt; then \
	  echo "FAIL: the status link check failed on release 1.3 for another reason"; exit 1; fi; \
	echo "PASS: the status link check fails on release 1.3 with the word taken again 0.5 ns before capture"

# ============================================================================
# Frame-map order
# ============================================================================

# Map changes against resets, writes and back-pressure on a copy of rtl/
# with the RTL patches up to ECO 3: Verilator with a random power-up state
# on the full set of runs, and Icarus with a four-state power-up on the
# short set. Both run, and the target fails if either fails.
MAP_ORDER_SRC     ?= build/map_order/eco3
MAP_ORDER_PATCHES ?= $(ECO3_RTL_PATCHES)
MAP_ORDER_TOOLS   ?= verilator icarus
MAP_ORDER_RELEASE := build/map_order/release13
MAP_ORDER_TOGGLE  := build/map_order/toggle
MAP_ORDER_SUMMARY := ^(map_order_sim|MAP ORDER SIM|Failure kinds|Verdicts| +[0-9]+ [A-Za-z0-9_]+$$)

.PHONY: map-order-sim map-order-sim-release13 map-order-sim-toggle

map-order-sim:
	test -n "$(MAP_ORDER_PATCHES)"
	rm -rf $(MAP_ORDER_SRC)
	mkdir -p $(MAP_ORDER_SRC)
	cp -r rtl $(MAP_ORDER_SRC)
	for patch in $(MAP_ORDER_PATCHES); do \
	  patch -d $(MAP_ORDER_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	status=0; \
	for tool in $(MAP_ORDER_TOOLS); do \
	  runs=full; \
	  if [ $$tool = icarus ]; then runs=short; fi; \
	  MAP_ORDER_SIM_TOOL=$$tool MAP_ORDER_SIM_RUNS=$$runs MAP_ORDER_SIM_WORK=$(MAP_ORDER_SRC)/$$tool \
	    scripts/map_order_sim.sh $(MAP_ORDER_SRC) || status=1; \
	done; \
	exit $$status

# Release 1.3 lets the line write rows with a new map while the core still
# reads the buffered ones with the old map (RFA Design Review, E7). The
# change under traffic and the case of E7 (64 to 128 rows behind a full
# buffer) must read such rows. Release 1.3 also lacks the other changes of
# ECO 3, so a run may also fail on outputs not low in reset (the root gates
# stay closed), a core map that a cfg reset changes without a restart, a
# line hold that never comes, or a counter clear that acts at once. No run
# may fail in any other way or end without a verdict.
map-order-sim-release13:
	@mkdir -p $(dir $(MAP_ORDER_RELEASE))
	@$(MAKE) --no-print-directory map-order-sim MAP_ORDER_SRC=$(MAP_ORDER_RELEASE) MAP_ORDER_TOOLS=verilator \
	  MAP_ORDER_PATCHES="$(filter-out eco/eco3_rtl.patch,$(ECO3_RTL_PATCHES))" > $(MAP_ORDER_RELEASE).log 2>&1; \
	status=$$?; \
	results=$(MAP_ORDER_RELEASE)/verilator/results.txt; \
	grep -E "$(MAP_ORDER_SUMMARY)" $(MAP_ORDER_RELEASE).log; \
	if [ $$status -eq 0 ]; then echo "FAIL: the map order simulation passed on release 1.3"; exit 1; fi; \
	if [ ! -s $$results ]; then echo "FAIL: the map order simulation gave no results on release 1.3"; exit 1; fi; \
	for case in "+test=traffic" "+test=backlog +from=64 +to=128"; do \
	  if ! awk -F " :: " -v args="$$case" '$$2 == args && /kinds=[a-z_,]*row_map/ { n++ } END { exit !n }' $$results; then \
	    echo "FAIL: $$case read no row with another map on release 1.3"; exit 1; fi; \
	done; \
	if grep -v "^RUN [0-9]* PASS " $$results \
	     | grep -vE "^RUN [0-9]+ FAIL rows=[0-9]+ kinds=((row_map|reset_port|restart|stage|counters),?)+ :: " | grep -q .; then \
	  echo "FAIL: runs failed for another reason on release 1.3"; exit 1; fi; \
	echo "PASS: the map order simulation fails on release 1.3 with rows read with another map" \
	  "in $$(grep -c "kinds=[a-z_,]*row_map" $$results) runs"

# ECO 3 with the line released by a toggle from the core instead of a word
# from cfg (RFA Design Review, E8 and E9). Two cases must fail: a second
# core reset right after the core lands the map leaves the line held for
# good while CONFIG_STATUS reads 0, and a core reset that catches an older
# core transfer in flight releases the line early, so the core reads rows
# of the new map with the old one. No run may fail in any other way.
map-order-sim-toggle:
	@mkdir -p $(dir $(MAP_ORDER_TOGGLE))
	@$(MAKE) --no-print-directory map-order-sim MAP_ORDER_SRC=$(MAP_ORDER_TOGGLE) MAP_ORDER_TOOLS=verilator \
	  MAP_ORDER_PATCHES="$(ECO3_RTL_PATCHES) tests/cases/map_order_toggle_release.patch" > $(MAP_ORDER_TOGGLE).log 2>&1; \
	status=$$?; \
	results=$(MAP_ORDER_TOGGLE)/verilator/results.txt; \
	grep -E "$(MAP_ORDER_SUMMARY)" $(MAP_ORDER_TOGGLE).log; \
	if [ $$status -eq 0 ]; then echo "FAIL: the map order simulation passed with the toggle release"; exit 1; fi; \
	if [ ! -s $$results ]; then echo "FAIL: the map order simulation gave no results with the toggle release"; exit 1; fi; \
	if ! grep -qE "^RUN [0-9]+ FAIL .*kinds=[a-z_,]*line_held[a-z_,]* :: \+test=stage.* \+again=core \+again_stage=core_land " $$results; then \
	  echo "FAIL: no double core reset left the line held with the toggle release"; exit 1; fi; \
	if ! grep -qE "^RUN [0-9]+ FAIL .*kinds=[a-z_,]*row_map[a-z_,]* :: \+test=gate_then_map " $$results; then \
	  echo "FAIL: no core reset across an older core transfer read a row with another map with the toggle release"; exit 1; fi; \
	if grep -v "^RUN [0-9]* PASS " $$results \
	     | grep -vE "^RUN [0-9]+ FAIL rows=[0-9]+ kinds=((line_held|config_status|row_map),?)+ :: " | grep -q .; then \
	  echo "FAIL: runs failed for another reason with the toggle release"; exit 1; fi; \
	echo "PASS: the map order simulation fails with the toggle release: line held for good in" \
	  "$$(grep -c "kinds=[a-z_,]*line_held" $$results) runs, rows read with another map in" \
	  "$$(grep -c "kinds=[a-z_,]*row_map" $$results) runs"

# ============================================================================
# Spare cells
# ============================================================================

# The map of the spares in ECO 2's final database, and the same check on a
# copy with clusters removed, which must fail on its reach.
SPARE_ODB ?= $(FLOW_WORK)/results/asap7/rfa/eco2/6_final.odb
SPARE_MAP ?= $(CURDIR)/build/eco2/spare_map.csv
SPARE_DOC ?= $(CURDIR)/build/eco2/spare_map.rst
SPARE_CASE := $(CURDIR)/build/eco2/spare_map_case.odb

.PHONY: spare-map spare-map-case

spare-map:
	SPARE_INPUT=$(SPARE_ODB) SPARE_MAP=$(SPARE_MAP) SPARE_DOC=$(SPARE_DOC) openroad -exit -no_init \
	  $(CURDIR)/scripts/spare_map.tcl

spare-map-case:
	mkdir -p $(dir $(SPARE_CASE))
	SPARE_SOURCE=$(SPARE_ODB) SPARE_INPUT=$(SPARE_CASE) openroad -exit -no_init \
	  $(CURDIR)/tests/cases/spare_map_missing_cluster.tcl
	@output=$$(SPARE_INPUT=$(SPARE_CASE) SPARE_MAP=$(SPARE_CASE:.odb=.csv) openroad -exit -no_init \
	  $(CURDIR)/scripts/spare_map.tcl 2>&1); status=$$?; \
	echo "$$output" | grep -E "FAIL|PASS"; \
	if [ $$status -eq 0 ]; then echo "FAIL: the spare map passed with clusters removed"; exit 1; fi; \
	if ! echo "$$output" | grep -q "from the farthest cell of its nearest complete cluster"; then \
	  echo "FAIL: the spare map failed for another reason"; exit 1; fi; \
	echo "PASS: the spare map fails with clusters removed"
