# ----------------------------------------------------------------------------
# metal_trial.tcl
# Metal-only change with two spare inverters
# ----------------------------------------------------------------------------

# Run through the flow's `make run` in a scratch variant whose results hold
# metal_start.odb and metal_start.sdc, the final database of ECO 2 and its
# constraints. METAL_REGISTER names a control register with setup margin.
# The two nearest free spare inverters go in series on its D input, and only
# the nets that change are routed again. Cells, places and fill stay as
# they are, so the change is in metal and via layers alone.

source $::env(SCRIPTS_DIR)/load.tcl
load_design metal_start.odb metal_start.sdc
source $::env(RFA_ROOT)/scripts/spare_query.tcl

set block [ord::get_db_block]

# ============================================================================
# Register and spares
# ============================================================================

set registers [get_cells $::env(METAL_REGISTER)]
if {[llength $registers] != 1} {
  error "METAL: $::env(METAL_REGISTER) matches [llength $registers] cells"
}
set register_name [get_full_name [lindex $registers 0]]
set register [sta::sta_to_db_inst [lindex $registers 0]]
set d_pin [$register findITerm D]
set d_net [$d_pin getNet]

# Setup slack at D before the change, from the final parasitics, in the
# libraries' unit of time (ps)
read_spef $::env(METAL_SPEF)
set slack [get_property [get_pins $register_name/D] slack_max]
puts "METAL: $register_name D setup slack [format %.1f $slack] ps before the change"
if {$slack < 100.0} {
  error "METAL: $register_name has less than 100 ps of setup margin"
}

set spares [spare_nearest $block $register {INV} 2]
if {[llength $spares] != 2} {
  error "METAL: fewer than two free spare inverters found"
}
lassign $spares first second
puts "METAL: spares [$first getName] and [$second getName]"

# ============================================================================
# Connections
# ============================================================================

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# A spare in use is ordinary logic again, so its dont_touch is cleared.
set touched [list $d_net]
foreach spare $spares {
  $spare setDoNotTouch 0
  set input [$spare findITerm A]
  lappend touched [$input getNet]
  $input disconnect
}

set middle_net [odb::dbNet_create $block metal_trial_pair]
set output_net [odb::dbNet_create $block metal_trial_d]
[$first findITerm A] connect $d_net
[$first findITerm Y] connect $middle_net
[$second findITerm A] connect $middle_net
[$second findITerm Y] connect $output_net
$d_pin disconnect
$d_pin connect $output_net
lappend touched $middle_net $output_net

# ============================================================================
# Routing
# ============================================================================

set routed [dict create]
foreach net $touched {
  dict set routed [$net getName] 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "METAL: nets routed again: [dict keys $routed]"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/metal_trial_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/metal_trial_route_drc.rpt -verbose 1]
foreach {variable flag} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                         VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer dbProcessNode -db_process_node} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend route_args $flag $::env($variable)
  }
}
detailed_route {*}$route_args

set drc_file [open $::env(REPORTS_DIR)/metal_trial_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
if {$violations > 0} {
  error "METAL: detailed route left $violations violations"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
