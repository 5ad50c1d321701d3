# ----------------------------------------------------------------------------
# checks.mk
# Controller and four-state reset simulations
# ----------------------------------------------------------------------------

# The synthesized netlist stands in until the flow writes the final one.
SIM_NETLIST ?= build/flow/results/asap7/rfa/base/1_2_yosys.v

# ============================================================================
# Simulations
# ============================================================================

.PHONY: controller-sim reset-sim reset-sim-netlist

controller-sim:
	FLOW_HOME=$(FLOW_HOME) scripts/controller_sim.sh $(SIM_NETLIST)

reset-sim:
	FLOW_HOME=$(FLOW_HOME) scripts/reset_sim.sh

reset-sim-netlist:
	FLOW_HOME=$(FLOW_HOME) RESET_SIM_WORK=build/resetsim/netlist scripts/reset_sim.sh --netlist $(SIM_NETLIST)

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
