# ----------------------------------------------------------------------------
# eco_route.tcl
# Prepare the repaired database for the flow's own routing steps
# ----------------------------------------------------------------------------

# Run through the flow's `make run` with ECO_INPUT, the last round's
# database, ECO_CHANGED, the number of cells the rounds changed, and
# ECO_OUTPUT, where the unrouted database goes when any cell changed.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)

set block [ord::get_db_block]

# With nothing changed, the routed database stands as it is.
if {$::env(ECO_CHANGED) == 0} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# ============================================================================
# Unrouted database
# ============================================================================

# An incremental detailed route on the routed block left the old wires of
# every net beside the new ones (877,577 violations in its first pass), so
# the whole block is routed again. The signal wires and route guides are
# removed here, and the flow's global-route step then routes the block and
# repairs slew, capacitance and timing on the new routes, as it does in the
# flow. A bare global route without that repair gave one scan-enable branch
# 29.7 fF against 17.7 fF in the flow, and 60 pins broke the slew limit.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  $net clearGuides
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "ECO route: wires of $removed nets removed"

write_db $::env(ECO_OUTPUT)
