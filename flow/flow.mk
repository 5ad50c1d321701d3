# ----------------------------------------------------------------------------
# flow.mk
# Implementation targets through placement and the trial tree
# ----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
FLOW_WORK     := $(CURDIR)/build/flow
FLOW_THREADS  ?= 4
FLOW_VARIANT  ?= base
PYTHON_EXE    ?= python3
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/rfa/$(FLOW_VARIANT)
FLOW_REPORTS  := $(FLOW_WORK)/reports/asap7/rfa/$(FLOW_VARIANT)

# Yosys and ABC write their scratch files under TMPDIR.
ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(FLOW_THREADS) $(if $(ALIGN_OFFSETS),ALIGN_OFFSETS=$(ALIGN_OFFSETS))

# ============================================================================
# Stages
# ============================================================================

.PHONY: synth floorplan place cts route finish

synth:
	$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) synth

floorplan:
	$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) floorplan

place:
	$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) place

cts:
	$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) cts

route:
	$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) route

# Filler, extraction, final reports and the GDS
finish:
	$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) finish

# ============================================================================
# Sizing runs
# ============================================================================

# One synthesis per legal search width, in variants of their own; with -j3
# they run side by side.
SIZING_WIDTHS := 16 32 64

.PHONY: sizing $(addprefix sizing-,$(SIZING_WIDTHS))

sizing: $(addprefix sizing-,$(SIZING_WIDTHS))
	@for width in $(SIZING_WIDTHS); do \
	  netlist=$(FLOW_WORK)/results/asap7/rfa/align$$width/1_2_yosys.v; \
	  cells=$$(grep -cE '^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' $$netlist); \
	  echo "ALIGN_OFFSETS $$width: $$cells standard cells"; \
	done

$(addprefix sizing-,$(SIZING_WIDTHS)): sizing-%:
	$(ORFS) FLOW_VARIANT=align$* synth ALIGN_OFFSETS=$*

# ============================================================================
# Checks and reports
# ============================================================================

.PHONY: check-floorplan clock-report layout-image

CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb

check-floorplan:
	CHECK_ODB=$(CHECK_ODB) openroad -exit -no_init -threads $(FLOW_THREADS) \
	  $(CURDIR)/scripts/check_floorplan.tcl

# The tree's database by default; CLOCK_ODB names another, such as 6_final.odb.
CLOCK_ODB ?= $(FLOW_RESULTS)/4_cts.odb

clock-report:
	status=0; \
	for corner in slow fast; do \
	  $(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	    RUN_LOG_NAME_STEM=clock_report_$$corner CLOCK_CORNER=$$corner CLOCK_ODB=$(CLOCK_ODB) || status=1; \
	done; \
	exit $$status

# Picture of a stage's database, drawn from a DEF of it
IMAGE_STAGE ?= 3_place

layout-image:
	echo "read_db $(FLOW_RESULTS)/$(IMAGE_STAGE).odb; write_def $(FLOW_WORK)/objects/asap7/rfa/$(FLOW_VARIANT)/$(IMAGE_STAGE).def" | \
	  openroad -exit -no_init
	$(PYTHON_EXE) $(CURDIR)/scripts/layout_image.py $(FLOW_WORK)/objects/asap7/rfa/$(FLOW_VARIANT)/$(IMAGE_STAGE).def \
	  $(FLOW_REPORTS)/$(IMAGE_STAGE).png 1200

# ============================================================================
# Scan
# ============================================================================

# The chains are stitched at the end of the global placement step. The shift simulation
# reads a database or a netlist of the same variant, with its chain list.
SCAN_NETLIST  ?= $(FLOW_RESULTS)/3_3_place_gp.odb
SCAN_CHAINS   ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_SIM_WORK ?= $(FLOW_WORK)/scan_sim/$(FLOW_VARIANT)

.PHONY: scan-stitch scan-sim

scan-stitch:
	$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) $(FLOW_RESULTS)/3_3_place_gp.odb
	cat $(FLOW_REPORTS)/3_scan_chains.rpt

scan-sim:
	FLOW_HOME=$(FLOW_HOME) tclsh $(CURDIR)/scripts/scan_shift_sim.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SIM_WORK)

# ============================================================================
# Clean
# ============================================================================

.PHONY: flow-clean

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
