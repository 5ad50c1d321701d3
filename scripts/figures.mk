# ----------------------------------------------------------------------------
# figures.mk
# Idle power, SLVT share, utilization and layout pictures
# ----------------------------------------------------------------------------

# Included after flow/flow.mk, which sets FLOW_RESULTS.

FIGURES_THREADS := 3
POWER_DESIGN    ?= $(CURDIR)/design.json

# The most advanced database the flow has written
FIGURES_ODB ?= $(lastword $(wildcard $(addprefix $(FLOW_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))

UTILIZATION_STAGES = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_place.odb \
                     $(wildcard $(addprefix $(FLOW_RESULTS)/,4_cts.odb 5_route.odb 6_final.odb))

# ============================================================================
# Figures
# ============================================================================

.PHONY: idle-power slvt-share utilization

idle-power:
	@test -n "$(FIGURES_ODB)" || { echo "FAIL: the flow has written no placed database"; exit 1; }
	POWER_ODB=$(FIGURES_ODB) POWER_THREADS=$(FIGURES_THREADS) POWER_DESIGN=$(POWER_DESIGN) \
	  $(CURDIR)/scripts/idle_power.sh

# ECO 3's netlist runs ECO 3's bench, from a copy of its own with the
# ECO's patches, because the release bench expects release 1.3's gap rows
# after a frame-map change.
IDLE_ECO3_SRC := build/figures/power/eco3_src

.PHONY: idle-power-eco3

idle-power-eco3:
	rm -rf $(IDLE_ECO3_SRC)
	mkdir -p $(IDLE_ECO3_SRC)
	cp -r rtl tb $(IDLE_ECO3_SRC)
	for patch in $(ECO3_PATCHES); do \
	  patch -d $(IDLE_ECO3_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 -c "import json; design = json.load(open('eco/eco3_design.json')); \
	  design['bench']['files'] = [name.replace('build/eco3/src/', '$(IDLE_ECO3_SRC)/') for name in design['bench']['files']]; \
	  json.dump(design, open('$(IDLE_ECO3_SRC)/design.json', 'w'), indent=2)"
	$(MAKE) idle-power POWER_DESIGN=$(CURDIR)/$(IDLE_ECO3_SRC)/design.json

slvt-share:
	@test -n "$(FIGURES_ODB)" || { echo "FAIL: the flow has written no placed database"; exit 1; }
	SLVT_INPUT=$(FIGURES_ODB) openroad -exit -no_init -threads $(FIGURES_THREADS) \
	  $(CURDIR)/scripts/slvt_share.tcl

utilization:
	UTILIZATION_ODBS="$(UTILIZATION_STAGES)" openroad -exit -no_init -threads $(FIGURES_THREADS) \
	  $(CURDIR)/scripts/utilization.tcl

# ============================================================================
# Layout pictures
# ============================================================================

# Placement coloured by unit beside the layout, from one database. A routed
# database also shows its upper signal wires.
UNITS_ODB   ?= $(FIGURES_ODB)
UNITS_DIR   := $(CURDIR)/build/figures/layout
UNITS_STAGE  = $(basename $(notdir $(UNITS_ODB)))
UNITS_STEM   = $(UNITS_DIR)/$(FLOW_VARIANT)_$(UNITS_STAGE)

.PHONY: layout-units

layout-units:
	@test -s "$(UNITS_ODB)" || { echo "FAIL: no database to draw ($(UNITS_ODB))"; exit 1; }
	mkdir -p $(UNITS_DIR)
	UNITS_ODB=$(UNITS_ODB) UNITS_OUT=$(UNITS_STEM)_units.txt openroad -exit -no_init -threads 1 \
	  $(CURDIR)/scripts/layout_units.tcl
	echo "read_db $(UNITS_ODB); write_def $(UNITS_STEM).def" | openroad -exit -no_init
	$(PYTHON_EXE) $(CURDIR)/scripts/layout_image.py $(UNITS_STEM).def $(UNITS_STEM)_units.png 900 \
	  --units $(UNITS_STEM)_units.txt $(if $(filter 5_route 6_final,$(UNITS_STAGE)),--wires)
