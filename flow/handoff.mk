# ----------------------------------------------------------------------------
# handoff.mk
# Views of the finished block for chip integration
# ----------------------------------------------------------------------------

# Included after flow/flow.mk, which sets FLOW_RESULTS and ORFS.

HANDOFF_DIR     ?= $(CURDIR)/build/handoff
HANDOFF_ODB     ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS     ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_SPEF    ?= $(FLOW_RESULTS)/6_final.spef
HANDOFF_THREADS ?= 4

HANDOFF_CORNERS := slow fast
HANDOFF_SDC     := rfa_func.sdc rfa_shift.sdc rfa_capture.sdc rfa_clocks.sdc rfa_crossings.sdc
HANDOFF_VIEWS   := rfa.gds rfa.v rfa_pg.v rfa.def rfa.lef rfa.spef \
                   $(foreach corner,$(HANDOFF_CORNERS),rfa_$(corner).lib) $(HANDOFF_SDC)

HANDOFF_SESSION  = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_DIR=$(HANDOFF_DIR) \
                   FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(HANDOFF_THREADS) \
                   $(CURDIR)/scripts/handoff.tcl

# ============================================================================
# Hand-off
# ============================================================================

.PHONY: handoff

handoff:
	@for input in $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_SPEF); do \
	  test -s $$input || { echo "FAIL: $$input is missing or empty"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_DIR)
	rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/rfa.gds
	cp $(HANDOFF_SPEF) $(HANDOFF_DIR)/rfa.spef
	cp $(addprefix $(CURDIR)/constraints/,$(HANDOFF_SDC)) $(HANDOFF_DIR)

	HANDOFF_VIEWS=layout $(HANDOFF_SESSION)

# The Liberty lists come from the flow itself, so that the models read the
# same files as the flow's own corners.
	for corner in $(HANDOFF_CORNERS); do \
	  variable=$${corner^^}_LIB_FILES; \
	  libraries=$$($(ORFS) print-$$variable | sed -n "s/^$$variable: //p"); \
	  test -n "$$libraries" || { echo "FAIL: the flow sets no $$variable"; exit 1; }; \
	  HANDOFF_VIEWS=timing HANDOFF_CORNER=$$corner HANDOFF_LIBRARIES="$$libraries" \
	    $(HANDOFF_SESSION) || exit 1; \
	done

	@status=0; \
	for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "FAIL: $(HANDOFF_DIR)/$$view is missing or empty"; status=1; }; \
	done; \
	exit $$status
