# ----------------------------------------------------------------------------
# eco.mk
# Timing repair rounds on the routed database
# ----------------------------------------------------------------------------

# Included after flow/flow.mk. The rounds read the routed database of
# FLOW_VARIANT and write their own variant, which the finishing steps and
# sign-off then take as the block.
ECO_VARIANT     := $(FLOW_VARIANT)_eco
ECO_RESULTS     := $(FLOW_WORK)/results/asap7/rfa/$(ECO_VARIANT)
ECO_LOGS        := $(FLOW_WORK)/logs/asap7/rfa/$(ECO_VARIANT)
ECO_MODES       := func shift capture
ECO_HOLD_MARGIN ?= 5

# Files that later steps, sign-off and the utilization report read from a
# variant's results
ECO_CARRIED     := 1_2_yosys.v 1_2_yosys.sdc 5_route.sdc scan_chains.txt \
                   2_floorplan.odb 3_place.odb 4_cts.odb 4_cts.sdc

ECO_RUN = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
          RFA_ROOT=$(CURDIR) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

# ============================================================================
# Rounds
# ============================================================================

# One round a mode, each on the database of the round before. Any change
# sends the block, its wires removed, through the flow's own global-route
# step (with its repair on the new routes) and detailed routing, which then
# write the final database, netlist, SPEF and GDS. That step reads
# 4_cts.odb and 4_cts.sdc of the variant: the unrouted ECO database stands
# there while it runs, and the flow's tree database is put back after it,
# so that the utilization report shows the tree stage as built.
# eco-report times every mode on the final database.
.PHONY: eco eco-rounds eco-route eco-finish eco-report

eco: eco-rounds eco-route eco-finish

eco-rounds:
	test -s $(FLOW_RESULTS)/5_route.odb
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS)
	cp $(addprefix $(FLOW_RESULTS)/,$(ECO_CARRIED)) $(ECO_RESULTS)
	input=$(FLOW_RESULTS)/5_route.odb; \
	for mode in $(ECO_MODES); do \
	  $(ECO_RUN) ECO_MODE=$$mode ECO_INPUT=$$input ECO_OUTPUT=$(ECO_RESULTS)/eco_$$mode.odb \
	    RUN_LOG_NAME_STEM=eco_$$mode || exit 1; \
	  input=$(ECO_RESULTS)/eco_$$mode.odb; \
	done

eco-route:
	changed=0; \
	for mode in $(ECO_MODES); do \
	  changed=$$((changed + $$(cat $(ECO_RESULTS)/eco_$$mode.changed))); \
	done; \
	echo "ECO rounds changed $$changed cells"; \
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
	  ECO_INPUT=$(ECO_RESULTS)/eco_$(lastword $(ECO_MODES)).odb ECO_CHANGED=$$changed \
	  ECO_OUTPUT=$(ECO_RESULTS)/eco_unrouted.odb || exit 1; \
	if [ $$changed -eq 0 ]; then \
	  cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_1_grt.sdc; \
	  exit 0; \
	fi; \
	cp $(ECO_RESULTS)/eco_unrouted.odb $(ECO_RESULTS)/4_cts.odb; \
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-5_1_grt; status=$$?; \
	cp $(FLOW_RESULTS)/4_cts.odb $(ECO_RESULTS)/4_cts.odb; \
	[ $$status -eq 0 ] || exit 1; \
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

eco-finish:
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-finish
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

eco-report:
	for mode in $(ECO_MODES); do \
	  $(ECO_RUN) ECO_MODE=$$mode ECO_INPUT=$(ECO_RESULTS)/6_final.odb ECO_OUTPUT=$(ECO_RESULTS)/eco_report_$$mode.odb \
	    ECO_REPORT_ONLY=1 RUN_LOG_NAME_STEM=eco_report_$$mode || exit 1; \
	done
	grep -h "^ECO " $(addprefix $(ECO_LOGS)/,$(addsuffix .log,$(addprefix eco_,$(ECO_MODES)) $(addprefix eco_report_,$(ECO_MODES))))
