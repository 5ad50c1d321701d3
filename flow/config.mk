# ----------------------------------------------------------------------------
# config.mk
# OpenROAD-flow-scripts settings for the rfa block
# ----------------------------------------------------------------------------

RFA_ROOT                             := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR                             := $(RFA_ROOT)/flow

# ============================================================================
# Design
# ============================================================================

export PLATFORM                      = asap7
export DESIGN_NAME                   = rfa
export DESIGN_NICKNAME               = rfa

RTL_FILES                            := $(shell python3 -c "import json; print(' '.join(json.load(open('$(RFA_ROOT)/design.json'))['files']))")

export VERILOG_FILES                 = $(addprefix $(RFA_ROOT)/,$(RTL_FILES))
export SDC_FILE                      ?= $(RFA_ROOT)/constraints/rfa_flow.sdc

# Search width of the aligner: of the legal 16, 32 and 64, the one whose
# synthesis comes nearest the planned 50,000 cells
ALIGN_OFFSETS                        ?= 16
export VERILOG_TOP_PARAMS            = ALIGN_OFFSETS $(ALIGN_OFFSETS)

# Reorder buffers, one per row column
export ADDITIONAL_LEFS               = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS               = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The kit ships no layout for the register file.
export GDS_ALLOW_EMPTY               = fake.*

# ============================================================================
# Libraries and corners
# ============================================================================

# Flops and clock buffers take the first threshold named.
export ASAP7_USE_VT                  = LVT RVT SLVT
export CORNER                        = WC

# Both corners from the floorplan on; the register file has one typical view.
export CORNERS                       = slow fast
export SLOW_LIB_FILES                = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES                = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS after this file is read, so the list
# is forced here. DFFHQx4 has no scan twin and would block the scan swap.
override export DONT_USE_CELLS       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

export LAYER_PARASITICS_FILE         = $(FLOW_DIR)/layer_rc.tcl

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND            = slang
export SYNTH_HIERARCHICAL            = 0
export SYNTH_ARGS                    = -noabc
export ADDER_MAP_FILE                =
export ABC_AREA                      = 0
export ABC_CLOCK_PERIOD_IN_PS        = 1000

# ============================================================================
# Floorplan
# ============================================================================

# Outline held since RTL freeze: 416 rows and 3,328 sites, a 179.712 x
# 112.320 um core in a 186.192 x 118.800 um die. The floorplan check still
# holds the synthesized area to the 48% and 1.6:1 that set it.
export RFA_CORE_ROWS                 = 416
export RFA_CORE_SITES                = 3328
export FLOORPLAN_UTILIZATION         = 48
export FLOORPLAN_ASPECT              = 1.6
export FLOORPLAN_MARGIN              = 3.24

export PRE_FLOORPLAN_TCL             = $(FLOW_DIR)/floorplan_size.tcl

# Scan replacement
# Rebuilding a flop drops it from the exceptions held in memory, and the
# floorplan step writes its SDC from memory. The swap therefore runs first
# thing in the macro step, which writes no SDC, and later steps bind the
# exceptions to the scan flops by name.
# The controllers' pulse counters, scan_en synchronizers and at-speed bits
# stay plain, because the at-speed bits already form chain 31 in the RTL.
export PRE_MACRO_PLACE_TCL           = $(FLOW_DIR)/scan_replace.tcl
export SCAN_EXCLUDE                  = *.u_controller_line.* *.u_controller_core.* *.u_reset_sync_* \
                                       *.at_speed_line* *.at_speed_core* *.ctl_scan_out*

export MACRO_PLACEMENT_TCL           = $(FLOW_DIR)/macros.tcl
export MACRO_ROW_FRACTION            = 0.36
export MACRO_ROWS_HALO_X             = 1.08
export MACRO_ROWS_HALO_Y             = 1.08

export PDN_TCL                       = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER             = M2
export MIN_CLK_ROUTING_LAYER         = M4
export MAX_ROUTING_LAYER             = M7

# ============================================================================
# Placement
# ============================================================================

# Scan chains are stitched on the full global placement. Stitched on the
# rough placement without pins, they carried five times the wire, and the
# routed design overflowed.
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/scan_stitch.tcl

export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5

export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PLACE_DENSITY_LB_ADDON        = 0.20

# Slew and capacitance are repaired to 80% of their limits. Repaired to the
# limits on estimated wires, 99 pins of long nets broke the slew limit once
# extracted.
export SLEW_MARGIN                   = 20
export CAP_MARGIN                    = 20

export POST_RESIZE_TCL               = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place_timing.tcl

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL                   = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL                  = $(FLOW_DIR)/cts_finish.tcl

# The prepare hook passes these to the tree builder in CTS_ARGS, together
# with the nets that get trees. BUFx12f at the roots and upper levels took
# 22 to 29 ps off the fast clocks against BUFx8 and BUFx12.
export CTS_BUF_LIST                  = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_ROOT_BUFFER               = BUFx12f_ASAP7_75t_SL

# Timing repair after the tree runs in the finishing hook, after the SDC is
# read again so that the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING        = 1
export RFA_FLOW_SDC                  = $(RFA_ROOT)/constraints/rfa_flow.sdc

# Hold is repaired at both corners with a margin for the routed parasitics.
# At 10 ps, three endpoints lost it in detailed routing.
export HOLD_SLACK_MARGIN             = 15
