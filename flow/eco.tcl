# ----------------------------------------------------------------------------
# eco.tcl
# Timing repair of one mode on the routed database
# ----------------------------------------------------------------------------

# Run through the flow's `make run`. ECO_INPUT and ECO_OUTPUT name the
# databases, ECO_MODE the mode (func, shift or capture), and
# ECO_REPORT_ONLY = 1 reports without repair.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)

set mode        $::env(ECO_MODE)
set report_only [expr {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)}]
set stem        [file rootname $::env(ECO_OUTPUT)]
set block       [ord::get_db_block]

# ============================================================================
# Extraction
# ============================================================================

# The platform's cut resistances go into the technology, since OpenRCX reads
# them from there and the LEF carries none. One extraction serves both
# corners.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stem.spef
}

# ============================================================================
# Mode constraints
# ============================================================================

# In shift mode, scan_en held at the port stops every clock gate in OpenSTA.
# The repair session holds it at the scan flops and the controller muxes
# instead, so the gated registers are timed as in sign-off.
set ::clock_tree_built 1
set ::scan_en_at_scan_pins [expr {$mode eq "shift"}]
read_sdc $::env(RFA_ROOT)/constraints/rfa_$mode.sdc
set_propagated_clock [all_clocks]

proc worst {corner delay} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc violators {corner delay} {
  return [llength [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -slack_max 0.0]]
}

proc report_mode {label} {
  foreach corner {slow fast} {
    puts [format "ECO %s %s %s: setup WNS %.1f ps (%d endpoints), hold WNS %.1f ps (%d endpoints)" \
      $::mode $label $corner [worst $corner max] [violators $corner max] \
      [worst $corner min] [violators $corner min]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

report_mode [expr {$report_only ? "final" : "before"}]
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner slow -group_path_count 5 -format end

if {$report_only} {
  exit
}

# ============================================================================
# Repair
# ============================================================================

# Every cell placed before the repair keeps its site; only new and resized
# cells are legalized.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

remove_fillers

if {$mode eq "func"} {
  repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

set touched [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend touched $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend touched $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
check_placement -verbose
puts "ECO $mode: [llength $touched] cells added or resized"

# ============================================================================
# Wires of the changed nets
# ============================================================================

# The wires of every net on a new or resized cell are removed. Their nets
# carry no parasitics in the next round, which leaves them faster there, so
# its hold repair errs on the safe side. The routing step connects them.
set nets [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO $mode: [dict size $nets] nets to route again"

set count [open $stem.changed w]
puts $count [llength $touched]
close $count
write_db $::env(ECO_OUTPUT)
