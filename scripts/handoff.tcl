# ----------------------------------------------------------------------------
# handoff.tcl
# Netlists, abstract and timing models for integration
# ----------------------------------------------------------------------------

# openroad -exit -no_init scripts/handoff.tcl, run by the handoff target.
# HANDOFF_VIEWS is layout, or timing for the one corner in HANDOFF_CORNER,
# read from the Liberty files in HANDOFF_LIBRARIES.

set root   [file normalize [file dirname [info script]]/..]
set views  $::env(HANDOFF_VIEWS)
set design $::env(HANDOFF_ODB)
set output $::env(HANDOFF_DIR)

if {$views ni {layout timing}} {
  puts "FAIL: HANDOFF_VIEWS is '$views', not layout or timing"
  exit 1
}

# ============================================================================
# Netlists, DEF and abstract
# ============================================================================

proc supply_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

if {$views eq "layout"} {
  read_db $design

  # Fill, tap and decap cells have supply pins only and no simulation model,
  # so the plain netlist leaves them out. The supply netlist keeps them.
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[supply_only $master]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $output/rfa.v
  write_verilog -include_pwr_gnd $output/rfa_pg.v

  write_def $output/rfa.def
  write_abstract_lef -bloat_occupied_layers $output/rfa.lef
  exit
}

# ============================================================================
# Corner
# ============================================================================

# One corner per session. With both loaded, the fast model takes the slow
# corner's clock to output times.
set corner $::env(HANDOFF_CORNER)

# libraries
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners $corner
foreach library $::env(HANDOFF_LIBRARIES) {
  read_liberty -corner $corner $library
}

# design and parasitics
read_db $design
read_spef -corner $corner $::env(HANDOFF_SPEF)

# ============================================================================
# Functional mode
# ============================================================================

# write_timing_model adds the clock port's driving cell delay to every arc,
# and OpenSTA cannot remove a driving cell once set, not even by set_drive 0.
# set_driving_cell is therefore a no-op while the SDC is read, which leaves
# the ports ideal for the drivers of the chip.
proc set_driving_cell {args} {}

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $root/constraints/rfa_func.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Timing model
# ============================================================================

write_timing_model -scene $corner -library_name rfa_$corner $output/rfa_$corner.lib
