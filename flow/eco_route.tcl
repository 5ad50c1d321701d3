# ----------------------------------------------------------------------------
# eco_route.tcl
# Route guides for the repaired database
# ----------------------------------------------------------------------------

# Run through the flow's `make run` with ECO_INPUT, the last round's
# database, and ECO_CHANGED, the number of cells the rounds changed.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]

# With nothing changed, the routed database stands as it is.
if {$::env(ECO_CHANGED) == 0} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# ============================================================================
# Global route
# ============================================================================

# An incremental detailed route on the routed block left the old wires of
# every net beside the new ones (877,577 violations in its first pass), so
# the signal wires are removed and the whole block is routed again from new
# guides. The global router takes a net with a wire as routed, so the wires
# go first.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "ECO route: wires of $removed nets removed"

source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

write_db $::env(RESULTS_DIR)/5_1_grt.odb
