# ----------------------------------------------------------------------------
# handoff.mk
# Views of the finished block for chip integration
# ----------------------------------------------------------------------------

# Included after flow/flow.mk, which sets FLOW_RESULTS and ORFS.

HANDOFF_DIR     ?= $(CURDIR)/build/handoff
HANDOFF_ODB     ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS     ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_SPEF    ?= $(FLOW_RESULTS)/6_final.spef
HANDOFF_SIGNOFF ?= $(CURDIR)/build/signoff/full
HANDOFF_THREADS ?= 4

HANDOFF_CORNERS := slow fast
HANDOFF_MODES   := func shift capture

# The mode SDC of each hand-off mode, as MODE:FILE. From ECO 3 on, capture
# has a file of its own: HANDOFF_SDC_FILES="$(HANDOFF_SDC_FILES_ECO3)".
HANDOFF_SDC_FILES      ?= func:constraints/rfa_func.sdc shift:constraints/rfa_shift.sdc \
                          capture:constraints/rfa_capture.sdc
HANDOFF_SDC_FILES_ECO3 := func:constraints/rfa_func.sdc shift:constraints/rfa_shift.sdc \
                          capture:constraints/rfa_capture_eco3.sdc

# Sign-off corners, each with the kit's Liberty set of the flow
HANDOFF_SDC_CORNERS := SS:WC TT:TC FF:BC

HANDOFF_SDC     := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss tt ff,rfa_$(mode)_$(corner).sdc))
HANDOFF_VIEWS   := rfa.gds rfa.v rfa_pg.v rfa.def rfa.lef rfa.spef \
                   $(foreach corner,$(HANDOFF_CORNERS),rfa_$(corner).lib) $(HANDOFF_SDC)

HANDOFF_SESSION  = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_DIR=$(HANDOFF_DIR) \
                   FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(HANDOFF_THREADS)

# Shell words that set libraries to the flow's Liberty list of the kit set
# in $kit, with the register file added.
HANDOFF_LIBRARIES = libraries="$$($(ORFS) print-$${kit}_NLDM_LIB_FILES | sed -n "s/^$${kit}_NLDM_LIB_FILES: //p") \
                    $$($(ORFS) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p')"; \
                    test -n "$${libraries// /}" || { echo "FAIL: the flow sets no $${kit}_NLDM_LIB_FILES"; exit 1; }

# ============================================================================
# Hand-off
# ============================================================================

.PHONY: handoff handoff-sdc handoff-sdc-check

handoff:
	@for input in $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_SPEF); do \
	  test -s $$input || { echo "FAIL: $$input is missing or empty"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_DIR)
	rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/rfa.gds
	cp $(HANDOFF_SPEF) $(HANDOFF_DIR)/rfa.spef

	HANDOFF_VIEWS=layout $(HANDOFF_SESSION) $(CURDIR)/scripts/handoff.tcl

# The Liberty lists come from the flow itself, so that the models read the
# same files as the flow's own corners.
	for corner in $(HANDOFF_CORNERS); do \
	  variable=$${corner^^}_LIB_FILES; \
	  libraries=$$($(ORFS) print-$$variable | sed -n "s/^$$variable: //p"); \
	  test -n "$$libraries" || { echo "FAIL: the flow sets no $$variable"; exit 1; }; \
	  HANDOFF_VIEWS=timing HANDOFF_CORNER=$$corner HANDOFF_LIBRARIES="$$libraries" \
	    $(HANDOFF_SESSION) $(CURDIR)/scripts/handoff.tcl || exit 1; \
	done

	$(MAKE) --no-print-directory handoff-sdc

	@status=0; \
	for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "FAIL: $(HANDOFF_DIR)/$$view is missing or empty"; status=1; }; \
	done; \
	exit $$status

# One SDC for each mode and sign-off corner, since the port delays hold the
# arrival of the routed tree, which differs by corner.
handoff-sdc:
	@for input in $(HANDOFF_ODB) $(HANDOFF_SPEF); do \
	  test -s $$input || { echo "FAIL: $$input is missing or empty"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/*.sdc
	for pair in $(HANDOFF_SDC_CORNERS); do \
	  corner=$${pair%:*}; kit=$${pair#*:}; \
	  $(HANDOFF_LIBRARIES); \
	  for mode in $(HANDOFF_MODES); do \
	    source=$$(printf '%s\n' $(HANDOFF_SDC_FILES) | sed -n "s/^$$mode://p"); \
	    test -n "$$source" || { echo "FAIL: HANDOFF_SDC_FILES names no SDC for mode $$mode"; exit 1; }; \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_LIBRARIES="$$libraries" \
	    HANDOFF_SOURCE_SDC=$$source HANDOFF_SDC_OUT=$(HANDOFF_DIR)/rfa_$${mode}_$${corner,,}.sdc \
	      $(HANDOFF_SESSION) $(CURDIR)/scripts/handoff_sdc.tcl || exit 1; \
	  done; \
	done

# Each hand-off SDC read once by plain OpenSTA with the hand-off netlist and
# SPEF, its worst slack set beside the sign-off run's. CHECK_SDC_DIR names
# another folder of SDCs, such as a bad case, and CHECK_MODES and
# CHECK_CORNERS a part of the set.
CHECK_SDC_DIR ?= $(HANDOFF_DIR)
CHECK_MODES   ?= $(HANDOFF_MODES)
CHECK_CORNERS ?= $(HANDOFF_SDC_CORNERS)
HANDOFF_CHECK  = $(CHECK_SDC_DIR)/sdc_check.txt

handoff-sdc-check:
	@status=0; \
	rm -f $(HANDOFF_CHECK); \
	printf '%-8s %-3s  %9s %9s %6s  %9s %9s %6s\n' mode corner setup signoff diff hold signoff diff > $(HANDOFF_CHECK).new; \
	for pair in $(CHECK_CORNERS); do \
	  corner=$${pair%:*}; kit=$${pair#*:}; \
	  $(HANDOFF_LIBRARIES); \
	  for mode in $(CHECK_MODES); do \
	    log=$(CHECK_SDC_DIR)/sdc_check_$${mode}_$${corner,,}.log; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBRARIES="$$libraries" HANDOFF_DIR=$(HANDOFF_DIR) \
	    CHECK_SDC_DIR=$(CHECK_SDC_DIR) CHECK_SIGNOFF=$(HANDOFF_SIGNOFF) \
	      sta -no_init -no_splash -exit $(CURDIR)/scripts/handoff_sdc_check.tcl > $$log 2>&1 || status=1; \
	    grep -h '^FAIL' $$log; \
	    grep -q '^HANDOFF SDC ' $$log || { echo "FAIL: no result for $$mode at $$corner (log $$log)"; status=1; }; \
	    sed -n 's/^HANDOFF SDC //p' $$log >> $(HANDOFF_CHECK).new; \
	  done; \
	done; \
	mv $(HANDOFF_CHECK).new $(HANDOFF_CHECK); \
	cat $(HANDOFF_CHECK); \
	if [ $$status -ne 0 ]; then echo "FAIL: hand-off SDC check (slack in ps)"; else echo "PASS: hand-off SDC check (slack in ps)"; fi; \
	exit $$status

# Worst slack of the scan_en fall into each domain in capture at SS, from
# the hand-off views
.PHONY: scan-en-slack

scan-en-slack:
	@kit=WC; $(HANDOFF_LIBRARIES); \
	CHECK_LIBRARIES="$$libraries" HANDOFF_DIR=$(HANDOFF_DIR) \
	  sta -no_init -no_splash -exit $(CURDIR)/scripts/scan_en_slack.tcl 2>&1 | tee $(HANDOFF_DIR)/scan_en_slack.log; \
	grep -q "^scan_en_slack: PASS" $(HANDOFF_DIR)/scan_en_slack.log
